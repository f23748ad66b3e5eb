// Histogram memory: one 32-bit count per {stream, bin}, updated in a four-cycle read-modify-write loop.
module dlm_hist #(
  parameter int DEPTH = 512
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     init_start,
  output logic                     busy,
  input  logic                     upd_valid,
  input  logic [$clog2(DEPTH)-1:0] upd_addr,
  input  logic                     host_req,
  input  logic [$clog2(DEPTH)-1:0] host_addr,
  output logic                     host_ack,
  output logic [31:0]              host_data
);

  localparam int AW = $clog2(DEPTH);

  // A bin is read on port A in the read stage and written back on port B four
  // cycles later from the write stage. Every update that enters compares its
  // bin with the four updates ahead of it. The one just ahead absorbs it, and
  // otherwise the youngest older one of the same bin supplies its new count
  // and the read is dropped. So port A never reads a stale word or the word
  // that port B writes, and the count stage has only a mux and an adder.
  // Forward select bits: 0 from the write stage, 1 and 2 from the two counts
  // written before it.

  // PIPELINE REGISTERS
  logic          read_valid;
  logic          read_enable;  // port A read, no forward
  logic [AW-1:0] read_addr;
  logic          read_host;
  logic [2:0]    read_forward;

  logic          access_valid;
  logic [AW-1:0] access_addr;
  logic          access_host;
  logic [1:0]    access_increment;
  logic [2:0]    access_forward;

  logic          count_valid;
  logic [AW-1:0] count_addr;
  logic          count_host;
  logic [1:0]    count_increment;
  logic [2:0]    count_forward;
  logic [31:0]   read_data;

  logic          result_valid;
  logic [AW-1:0] result_addr;
  logic          result_host;
  logic [31:0]   result_data;

  logic          write_valid;
  logic [AW-1:0] write_addr;
  logic [31:0]   write_data;
  logic [1:0][31:0] written;  // counts written one and two cycles ago

  // ENTRY
  logic          host_taken;
  logic          host_take;
  logic          entry_valid;
  logic [AW-1:0] entry_addr;
  logic          merge;
  logic [2:0]    entry_forward;

  assign host_take   = host_req && !host_taken && !upd_valid && !busy && !init_start;
  assign entry_valid = upd_valid || host_take;
  assign entry_addr  = upd_valid ? upd_addr : host_addr;
  assign merge       = entry_valid && read_valid && read_addr == entry_addr;

  always_comb begin
    entry_forward = 3'b000;
    if (access_valid && access_addr == entry_addr) begin
      entry_forward = 3'b001;
    end else if (count_valid && count_addr == entry_addr) begin
      entry_forward = 3'b010;
    end else if (result_valid && result_addr == entry_addr) begin
      entry_forward = 3'b100;
    end
  end

  // READ AND ACCESS STAGES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_enable  <= 1'b0;
      access_valid <= 1'b0;
      count_valid  <= 1'b0;
      result_valid <= 1'b0;
      host_taken   <= 1'b0;
    end else begin
      read_valid   <= entry_valid && !merge;
      read_enable  <= entry_valid && !merge && entry_forward == 3'b000;
      access_valid <= read_valid;
      count_valid  <= access_valid;
      result_valid <= count_valid;
      if (host_take) begin
        host_taken <= 1'b1;
      end else if (host_ack) begin
        host_taken <= 1'b0;
      end
    end
  end

  // A merge needs read_valid, so the access stage loads on it alone.
  logic read_clk;
  logic access_clk;

  dlm_clk_gate u_gate_read (
    .clk        (clk),
    .enable     (entry_valid),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  dlm_clk_gate u_gate_access (
    .clk        (clk),
    .enable     (read_valid),
    .test_enable(scan_en),
    .gated_clk  (access_clk)
  );

  always_ff @(posedge read_clk) begin
    read_addr    <= entry_addr;
    read_host    <= !upd_valid;
    read_forward <= entry_forward;
  end

  always_ff @(posedge access_clk) begin
    access_addr      <= read_addr;
    access_host      <= read_host || (merge && !upd_valid);
    access_increment <= 2'(!read_host) + 2'(merge && upd_valid);
    access_forward   <= read_forward;
  end

  // COUNT STAGE
  logic [31:0] ram_rdata;
  logic [31:0] base;
  logic [31:0] count_next;

  always_comb begin
    base = read_data;
    if (count_forward[0]) begin
      base = write_data;
    end else if (count_forward[1]) begin
      base = written[0];
    end else if (count_forward[2]) begin
      base = written[1];
    end
  end

  assign count_next = base + 32'(count_increment);

  // port A data joins the count stage at the end of the access stage
  logic count_clk;
  logic result_clk;

  dlm_clk_gate u_gate_count (
    .clk        (clk),
    .enable     (access_valid),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  dlm_clk_gate u_gate_result (
    .clk        (clk),
    .enable     (count_valid),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge count_clk) begin
    count_addr      <= access_addr;
    count_host      <= access_host;
    count_increment <= access_increment;
    count_forward   <= access_forward;
    read_data       <= ram_rdata;
  end

  always_ff @(posedge result_clk) begin
    result_addr <= count_addr;
    result_host <= count_host;
    result_data <= count_next;
  end

  assign host_ack  = result_valid && result_host;
  assign host_data = result_data;

  // WRITE STAGE
  // During initialization the write stage counts through every address.
  logic init_last;
  logic write_enable;
  logic write_clk;
  logic written_valid;
  logic written_new_clk;
  logic written_old_clk;

  assign init_last    = busy && write_addr == AW'(DEPTH - 1);
  assign write_enable = init_start || busy || result_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      if (init_start) begin
        busy <= 1'b1;
      end else if (init_last) begin
        busy <= 1'b0;
      end
      write_valid <= init_start || (busy && !init_last) || result_valid;
    end
  end

  dlm_clk_gate u_gate_write (
    .clk        (clk),
    .enable     (write_enable),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (init_start) begin
      write_addr <= '0;
      write_data <= '0;
    end else if (busy) begin
      write_addr <= write_addr + 1'b1;
      write_data <= '0;
    end else begin
      write_addr <= result_addr;
      write_data <= result_data;
    end
  end

  // FORWARDED COUNTS
  // written[1] follows written[0] one cycle after each write, so it holds
  // the count written two cycles earlier whenever that one was valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= write_valid;
    end
  end

  dlm_clk_gate u_gate_written_new (
    .clk        (clk),
    .enable     (write_valid),
    .test_enable(scan_en),
    .gated_clk  (written_new_clk)
  );

  dlm_clk_gate u_gate_written_old (
    .clk        (clk),
    .enable     (written_valid),
    .test_enable(scan_en),
    .gated_clk  (written_old_clk)
  );

  always_ff @(posedge written_new_clk) begin
    written[0] <= write_data;
  end

  always_ff @(posedge written_old_clk) begin
    written[1] <= written[0];
  end

  // MEMORY
  dlm_sram_2p #(
    .DEPTH(DEPTH)
  ) u_ram (
    .clk       (clk),
    .read      (read_enable),
    .read_addr (read_addr),
    .rdata     (ram_rdata),
    .write     (write_valid),
    .write_addr(write_addr),
    .wdata     (write_data)
  );

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      update_when_ready: assert (!upd_valid || !(busy || init_start));
      init_when_drained: assert (!init_start || !(read_valid || access_valid || count_valid));
    end
  end

endmodule
