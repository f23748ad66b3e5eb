// Eight-entry event FIFO from the tap domain into the core domain.
module dlm_event_fifo
  import dlm_pkg::*;
(
  input  logic       wr_clk,
  input  logic       wr_rst_n,
  input  logic       wr_valid,
  input  tap_event_t wr_data,
  output logic       wr_full,
  input  logic       rd_clk,
  input  logic       rd_rst_n,
  output logic       rd_valid,
  output tap_event_t rd_data,
  input  logic       rd_pop,
  input  logic       scan_en
);

  localparam int DEPTH = 8;
  localparam int AW    = $clog2(DEPTH);

  function automatic logic [AW:0] to_gray(input logic [AW:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // PEER RESET
  // Each side tells the other that it is out of reset. A side whose peer is
  // in reset empties itself and refuses transfers, so a reset of one side
  // alone leaves no stale entry behind and no write is taken that the reset
  // read side would lose.
  logic wr_alive;
  logic rd_alive;
  logic rd_alive_wr;  // rd_alive in the write domain
  logic wr_alive_rd;  // wr_alive in the read domain

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_alive <= 1'b0;
    end else begin
      wr_alive <= 1'b1;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_alive <= 1'b0;
    end else begin
      rd_alive <= 1'b1;
    end
  end

  dlm_sync u_sync_rd_alive (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (rd_alive),
    .q    (rd_alive_wr)
  );

  dlm_sync u_sync_wr_alive (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_alive),
    .q    (wr_alive_rd)
  );

  // POINTERS
  logic [AW:0] wr_binary;
  logic [AW:0] wr_gray;
  logic [AW:0] rd_binary;
  logic [AW:0] rd_gray;
  logic [AW:0] rd_gray_wr;  // rd_gray in the write domain
  logic [AW:0] wr_gray_rd;  // wr_gray in the read domain

  for (genvar b = 0; b <= AW; b++) begin : g_pointer_sync
    dlm_sync u_sync_rd_gray (
      .clk  (wr_clk),
      .rst_n(wr_rst_n),
      .d    (rd_gray[b]),
      .q    (rd_gray_wr[b])
    );

    dlm_sync u_sync_wr_gray (
      .clk  (rd_clk),
      .rst_n(rd_rst_n),
      .d    (wr_gray[b]),
      .q    (wr_gray_rd[b])
    );
  end

  // WRITE SIDE
  // A peer reset can make the synchronized pointer wrong for a cycle before
  // rd_alive_wr falls. The registered compare shows it no earlier than the
  // cycle in which rd_alive_wr is low, so the mask below always covers it.
  logic        write;
  logic [AW:0] wr_binary_next;
  logic        full_compare;

  assign write   = wr_valid && !wr_full;
  assign wr_full = full_compare || !rd_alive_wr;

  always_comb begin
    wr_binary_next = wr_binary + (AW + 1)'(write);
    if (!rd_alive_wr) begin
      wr_binary_next = '0;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary    <= '0;
      wr_gray      <= '0;
      full_compare <= 1'b0;
    end else begin
      wr_binary    <= wr_binary_next;
      wr_gray      <= to_gray(wr_binary_next);
      full_compare <= to_gray(wr_binary_next) == {~rd_gray_wr[AW:AW-1], rd_gray_wr[AW-2:0]};
    end
  end

  // ENTRIES
  // One clock gate per entry, opened by the write into it.
  tap_event_t entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic       entry_clk;
    tap_event_t stored;

    dlm_clk_gate u_gate (
      .clk        (wr_clk),
      .enable     (write && (wr_binary[AW-1:0] == AW'(i))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= wr_data;
    end

    assign entry[i] = stored;
  end

  // READ SIDE
  // Masked by wr_alive_rd in the same way as wr_full above.
  logic        pop;
  logic [AW:0] rd_binary_next;
  logic        valid_compare;

  assign pop      = rd_pop && rd_valid;
  assign rd_valid = valid_compare && wr_alive_rd;
  assign rd_data  = entry[rd_binary[AW-1:0]];

  always_comb begin
    rd_binary_next = rd_binary + (AW + 1)'(pop);
    if (!wr_alive_rd) begin
      rd_binary_next = '0;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary     <= '0;
      rd_gray       <= '0;
      valid_compare <= 1'b0;
    end else begin
      rd_binary     <= rd_binary_next;
      rd_gray       <= to_gray(rd_binary_next);
      valid_compare <= to_gray(rd_binary_next) != wr_gray_rd;
    end
  end

endmodule
