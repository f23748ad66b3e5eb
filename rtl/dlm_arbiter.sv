// Arbiter that grants at most one event FIFO head per three-cycle frame.
module dlm_arbiter
  import dlm_pkg::*;
#(
  parameter int N_STREAMS = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              hold,
  input  logic              discard,
  input  logic              head_valid [4],
  input  tap_event_t        head_data  [4],
  output logic              head_pop   [4],
  output logic [1:0]        frame_phase,
  output logic              grant_valid,
  output tap_event_t        grant_event,
  output logic [1:0]        grant_tap,
  output logic              cnt_untracked,
  output logic [DROP_W-1:0] cnt_fifo_drops
);

  // FRAME COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_phase <= 2'd0;
    end else if (frame_phase == 2'd2) begin
      frame_phase <= 2'd0;
    end else begin
      frame_phase <= frame_phase + 2'd1;
    end
  end

  // HEAD AGE
  // An egress head must sit at its FIFO output for two cycles before it can
  // win. The synchronizers of two FIFOs can show events written together one
  // cycle apart, and the wait keeps an ingress event ahead of its own lookup.
  logic [1:0] head_age [4];

  for (genvar t = 0; t < 4; t++) begin : g_age
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_age[t] <= 2'd0;
      end else if (!head_valid[t] || head_pop[t]) begin
        head_age[t] <= 2'd0;
      end else if (head_age[t] != 2'd2) begin
        head_age[t] <= head_age[t] + 2'd1;
      end
    end
  end

  // REQUESTS
  logic [3:0] ingress_request;
  logic [3:0] egress_request;
  logic [3:0] untracked;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      ingress_request[t] = head_valid[t] && !head_data[t].egress;
      egress_request[t]  = head_valid[t] && head_data[t].egress && head_age[t] == 2'd2;
      untracked[t]       = head_data[t].stream >= SID_W'(N_STREAMS);
    end
  end

  // ROUND ROBIN
  function automatic logic [1:0] next_after(input logic [3:0] request, input logic [1:0] last);
    logic [1:0] index;
    next_after = last;
    for (int offset = 4; offset >= 1; offset--) begin
      index = last + 2'(offset);
      if (request[index]) begin
        next_after = index;
      end
    end
  endfunction

  logic [1:0] ingress_last;
  logic [1:0] egress_last;
  logic       choose_ingress;
  logic [1:0] chosen;
  logic       take;

  assign choose_ingress = ingress_request != 4'd0;
  assign chosen = choose_ingress ? next_after(ingress_request, ingress_last) : next_after(egress_request, egress_last);
  assign take = frame_phase == 2'd2 && !hold && !discard && (choose_ingress || egress_request != 4'd0);

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      head_pop[t] = discard ? head_valid[t] : take && chosen == 2'(t);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_last <= 2'd3;
      egress_last <= 2'd3;
    end else if (take && choose_ingress) begin
      ingress_last <= chosen;
    end else if (take) begin
      egress_last <= chosen;
    end
  end

  // GRANT
  // Counts follow their pop by one cycle, with the grant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      cnt_untracked <= 1'b0;
      cnt_fifo_drops <= '0;
    end else begin
      grant_valid <= take && !untracked[chosen];
      cnt_untracked <= take && untracked[chosen];
      cnt_fifo_drops <= take ? head_data[chosen].drops : '0;
    end
  end

  // The grant registers load in every last phase with a head waiting, also
  // when nothing is granted, because the exact grant condition comes from the
  // FIFO words too late for a clock gate. They are read only with grant_valid.
  logic grant_clk;

  dlm_clk_gate u_gate_grant (
    .clk        (clk),
    .enable     (frame_phase == 2'd2 && (head_valid[0] || head_valid[1] || head_valid[2] || head_valid[3])),
    .test_enable(scan_en),
    .gated_clk  (grant_clk)
  );

  always_ff @(posedge grant_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_event <= '0;
      grant_tap <= 2'd0;
    end else begin
      grant_event <= head_data[chosen];
      grant_tap <= chosen;
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      for (int t = 0; t < 4; t++) begin
        pop_valid_head: assert (!head_pop[t] || head_valid[t]);
      end
      grant_in_first_phase: assert (!grant_valid || frame_phase == 2'd0);
    end
  end

endmodule
