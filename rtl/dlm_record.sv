// Eight-record FIFO toward the host DMA, whose output register drives the pins.
module dlm_record (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        drop_duplicates,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data,
  output logic        cnt_drop
);

  // The output register is the eighth entry. The pins have half a period, so
  // rec_valid and rec_data come straight from flops and rec_ready reaches
  // only clock gate enables and counters.
  localparam int STORE = 7;  // entries behind the output register
  localparam int PW    = $clog2(STORE);

  logic [PW-1:0] write_pointer;
  logic [PW-1:0] read_pointer;
  logic [PW:0]   stored;
  logic [63:0]   store [STORE];

  // DUPLICATES
  // A duplicate's record carries both bits 57 and 56. With drop_duplicates
  // set it never enters the FIFO, so it is not counted as dropped either.
  logic offered;

  assign offered = in_valid && !(drop_duplicates && in_data[57] && in_data[56]);

  // CONTROL
  // Full is the occupancy at the start of the cycle, so a record that arrives
  // while eight are held is dropped even when one leaves in that cycle. That
  // keeps rec_ready off the drop decision.
  logic full;
  logic accept;
  logic output_free;
  logic from_store;
  logic bypass;
  logic store_write;

  assign full        = rec_valid && stored == (PW + 1)'(STORE);
  assign accept      = offered && !full;
  assign cnt_drop    = offered && full;
  assign output_free = !rec_valid || rec_ready;
  assign from_store  = output_free && stored != '0;
  assign bypass      = output_free && stored == '0 && accept;
  assign store_write = accept && !bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid     <= 1'b0;
      stored        <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (output_free) begin
        rec_valid <= from_store || accept;
      end
      stored <= stored + (PW + 1)'(store_write) - (PW + 1)'(from_store);
      if (store_write) begin
        write_pointer <= (write_pointer == PW'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (from_store) begin
        read_pointer <= (read_pointer == PW'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // ENTRIES
  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [63:0] data;

    assign entry_enable = store_write && write_pointer == PW'(i);

    dlm_clk_gate u_gate (
      .clk        (clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
    end

    assign store[i] = data;
  end

  // OUTPUT REGISTER
  logic        output_enable;
  logic        output_clk;
  logic [63:0] output_next;

  assign output_enable = from_store || bypass;

  always_comb begin
    output_next = in_data;
    for (int i = 0; i < STORE; i++) begin
      if (stored != '0 && read_pointer == PW'(i)) begin
        output_next = store[i];
      end
    end
  end

  dlm_clk_gate u_gate_output (
    .clk        (clk),
    .enable     (output_enable),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rec_data <= output_next;
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      store_behind_output: assert (rec_valid || stored == '0);
    end
  end

endmodule
