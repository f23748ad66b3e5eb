// Per-stream statistics rows (range, sum, counts, loss) in two two-port memories run in lockstep.
module dlm_stats
  import dlm_pkg::*;
#(
  parameter int N_STREAMS = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                init_start,
  output logic                busy,
  input  logic                upd_valid,
  input  logic [STREAM_W-1:0] upd_stream,
  input  logic [31:0]         upd_latency,
  input  logic                upd_reordered,
  input  logic [4:0]          loss_valid,
  input  logic [STREAM_W-1:0] loss_stream [5],
  output logic                flush_urgent,
  input  logic                host_req,
  input  logic [6:0]          host_addr,    // {stream, row, word}
  output logic                host_ack,
  output logic [31:0]         host_data
);

  localparam int SW    = $clog2(N_STREAMS);
  localparam int ACC_W = 12;

  localparam logic [1:0] ROW_RANGE = 2'd0;  // MIN, MAX
  localparam logic [1:0] ROW_SUM   = 2'd1;  // SUM_LO, SUM_HI
  localparam logic [1:0] ROW_COUNT = 2'd2;  // COUNT, REORDER
  localparam logic [1:0] ROW_LOSS  = 2'd3;  // LOSS, reserved

  // A row is read on port A in the read stage and written on port B from the
  // apply stage, two cycles later. Every operation compares its row with the
  // two ahead of it and takes the youngest one's result in place of the read,
  // which it then skips, so port A never reads a stale row or the row being
  // written. Forward select bits: 0 from the row applied one cycle earlier,
  // 1 from the one before.
  // Port B data comes from the apply stage's adders rather than a register,
  // to keep the loop at two cycles.

  // PIPELINE REGISTERS
  logic                read_valid;
  logic                read_enable;  // port A read, no forward
  logic [STREAM_W-1:0] read_stream;
  logic [1:0]          read_row;
  logic                read_host;
  logic [1:0]          read_forward;

  logic                access_valid;
  logic [STREAM_W-1:0] access_stream;
  logic [1:0]          access_row;
  logic                access_host;
  logic [1:0]          access_forward;

  logic                apply_valid;
  logic                apply_write;  // port B write, every operation but a host read
  logic                apply_init;
  logic [STREAM_W-1:0] apply_stream;
  logic [1:0]          apply_row;
  logic                apply_host;
  logic [1:0]          apply_forward;
  logic [63:0]         read_data;
  logic [1:0][63:0]    written;  // rows applied one and two cycles ago

  // MATCH SEQUENCE
  // A match reads its three rows in the three cycles after upd_valid. The
  // next match can arrive while the sum and count rows are still in flight,
  // so their operands are delayed copies.
  logic [1:0]          match_phase;  // next row of the match, 0 when idle
  logic [STREAM_W-1:0] match_stream;
  logic [31:0]         match_latency;
  logic                match_reordered;
  logic [31:0]         sum_latency;
  logic [1:0]          reordered_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_phase <= 2'd0;
    end else if (upd_valid) begin
      match_phase <= 2'd1;
    end else if (match_phase == 2'd1) begin
      match_phase <= 2'd2;
    end else begin
      match_phase <= 2'd0;
    end
  end

  logic match_clk;
  logic sum_enable;
  logic sum_clk;

  dlm_clk_gate u_gate_match (
    .clk        (clk),
    .enable     (upd_valid),
    .test_enable(scan_en),
    .gated_clk  (match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_stream    <= upd_stream;
    match_latency   <= upd_latency;
    match_reordered <= upd_reordered;
  end

  // Copied in phase 2, before the next match can load match_latency, and
  // held until the sum row is applied two cycles later.
  assign sum_enable = match_phase == 2'd2;

  dlm_clk_gate u_gate_sum (
    .clk        (clk),
    .enable     (sum_enable),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_latency <= match_latency;
  end

  always_ff @(posedge clk) begin
    reordered_late[0] <= match_reordered;
    reordered_late[1] <= reordered_late[0];
  end

  // LOSS ACCUMULATORS
  logic [ACC_W-1:0]     accumulator [N_STREAMS];
  logic [2:0]           loss_count  [N_STREAMS];
  logic [N_STREAMS-1:0] accumulator_high;
  logic                 flush_clear;
  logic                 loading;
  logic                 accumulator_enable;
  logic                 accumulator_clk;

  always_comb begin
    for (int s = 0; s < N_STREAMS; s++) begin
      loss_count[s] = 3'd0;
      for (int i = 0; i < 5; i++) begin
        if (loss_valid[i] && loss_stream[i] == STREAM_W'(s)) begin
          loss_count[s] = loss_count[s] + 3'd1;
        end
      end
      accumulator_high[s] = accumulator[s][ACC_W-1];
    end
  end

  // The accumulators take their reset through the gate as well, because a
  // simulator that starts with rst_n already low shows them no falling edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b1;
    end else begin
      loading <= 1'b0;
    end
  end

  assign accumulator_enable = loading || init_start || (|loss_valid) || flush_clear;

  dlm_clk_gate u_gate_accumulator (
    .clk        (clk),
    .enable     (accumulator_enable),
    .test_enable(scan_en),
    .gated_clk  (accumulator_clk)
  );

  // Losses of the flush cycle land in the cleared accumulator.
  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < N_STREAMS; s++) begin
        accumulator[s] <= '0;
      end
    end else begin
      for (int s = 0; s < N_STREAMS; s++) begin
        if (init_start) begin
          accumulator[s] <= '0;
        end else if (flush_clear && apply_stream == STREAM_W'(s)) begin
          accumulator[s] <= ACC_W'(loss_count[s]);
        end else begin
          accumulator[s] <= accumulator[s] + ACC_W'(loss_count[s]);
        end
      end
    end
  end

  // ENTRY
  // Match rows own the three cycles after upd_valid. Other cycles go to a
  // host read, else to the loss flush of the stream under the flush pointer.
  logic                host_taken;
  logic                host_take;
  logic [1:0]          host_wait;
  logic                free;
  logic                flush_take;
  logic [SW-1:0]       flush_pointer;
  logic                entry_valid;
  logic [STREAM_W-1:0] entry_stream;
  logic [1:0]          entry_row;
  logic [1:0]          entry_forward;

  assign free       = !upd_valid && match_phase == 2'd0 && !busy && !init_start;
  assign host_take  = free && host_req && !host_taken;
  assign flush_take = free && !host_take && accumulator[flush_pointer] != '0;

  always_comb begin
    entry_valid  = 1'b1;
    entry_stream = match_stream;
    entry_row    = ROW_SUM;
    if (upd_valid) begin
      entry_stream = upd_stream;
      entry_row    = ROW_RANGE;
    end else if (match_phase == 2'd2) begin
      entry_row = ROW_COUNT;
    end else if (match_phase == 2'd0) begin
      if (host_take) begin
        entry_stream = host_addr[6:3];
        entry_row    = host_addr[2:1];
      end else begin
        entry_valid  = flush_take;
        entry_stream = STREAM_W'(flush_pointer);
        entry_row    = ROW_LOSS;
      end
    end
  end

  always_comb begin
    entry_forward = 2'b00;
    if (read_valid && read_stream == entry_stream && read_row == entry_row) begin
      entry_forward = 2'b01;
    end else if (access_valid && access_stream == entry_stream && access_row == entry_row) begin
      entry_forward = 2'b10;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_taken    <= 1'b0;
      host_wait     <= 2'd0;
      flush_pointer <= '0;
      flush_urgent  <= 1'b0;
    end else begin
      if (host_take) begin
        host_taken <= 1'b1;
      end else if (host_ack) begin
        host_taken <= 1'b0;
      end
      if (host_req && !host_taken && !host_take) begin
        host_wait <= host_wait + 2'(host_wait != 2'd3);
      end else begin
        host_wait <= 2'd0;
      end
      if (free && !host_take) begin
        flush_pointer <= (flush_pointer == SW'(N_STREAMS - 1)) ? '0 : flush_pointer + 1'b1;
      end
      // arbiter held while an accumulator is at 2048 or a host read has waited three cycles
      flush_urgent <= (|accumulator_high) || host_wait == 2'd3;
    end
  end

  // READ AND ACCESS STAGES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_enable  <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      read_valid   <= entry_valid;
      read_enable  <= entry_valid && entry_forward == 2'b00;
      access_valid <= read_valid && !init_start;
    end
  end

  always_ff @(posedge clk) begin
    read_stream  <= entry_stream;
    read_row     <= entry_row;
    read_host    <= host_take;
    read_forward <= entry_forward;
  end

  logic access_clk;

  dlm_clk_gate u_gate_access (
    .clk        (clk),
    .enable     (read_valid),
    .test_enable(scan_en),
    .gated_clk  (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_stream  <= read_stream;
    access_row     <= read_row;
    access_host    <= read_host;
    access_forward <= read_forward;
  end

  // APPLY STAGE
  logic [63:0]      base;
  logic [31:0]      base_low;
  logic [31:0]      base_high;
  logic [ACC_W-1:0] accumulated;
  logic [31:0]      loss_total;
  logic [31:0]      minimum;
  logic [31:0]      maximum;
  logic [63:0]      row_next;

  always_comb begin
    base = read_data;
    if (apply_forward[0]) begin
      base = written[0];
    end else if (apply_forward[1]) begin
      base = written[1];
    end
  end

  assign base_low    = base[31:0];
  assign base_high   = base[63:32];
  assign accumulated = accumulator[apply_stream[SW-1:0]];
  assign loss_total  = base_low + 32'(accumulated);
  assign minimum     = (match_latency < base_low) ? match_latency : base_low;
  assign maximum     = (match_latency > base_high) ? match_latency : base_high;
  assign flush_clear = apply_valid && !apply_init && !apply_host && apply_row == ROW_LOSS;

  always_comb begin
    row_next = base;
    if (apply_init) begin
      row_next = (apply_row == ROW_RANGE) ? {32'd0, 32'hFFFF_FFFF} : 64'd0;
    end else if (!apply_host) begin
      case (apply_row)
        ROW_RANGE: row_next = {maximum, minimum};
        ROW_SUM:   row_next = base + {32'd0, sum_latency};
        ROW_COUNT: row_next = {base_high + 32'(reordered_late[1]), base_low + 32'd1};
        default:   row_next = {32'd0, loss_total};
      endcase
    end
  end

  // The apply stage doubles as the initialization counter over every used row.
  logic init_last;
  logic initializing;

  assign init_last    = busy && {apply_stream, apply_row} == {STREAM_W'(N_STREAMS - 1), 2'd3};
  assign initializing = init_start || (busy && !init_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      apply_valid <= 1'b0;
      apply_write <= 1'b0;
      apply_init  <= 1'b0;
    end else begin
      if (init_start) begin
        busy <= 1'b1;
      end else if (init_last) begin
        busy <= 1'b0;
      end
      apply_valid <= initializing || access_valid;
      apply_write <= initializing || (access_valid && !access_host);
      apply_init  <= initializing;
    end
  end

  always_ff @(posedge clk) begin
    if (init_start) begin
      {apply_stream, apply_row} <= '0;
    end else if (busy) begin
      {apply_stream, apply_row} <= {apply_stream, apply_row} + 1'b1;
    end else begin
      apply_stream <= access_stream;
      apply_row    <= access_row;
    end
    apply_host    <= access_host && !initializing;
    apply_forward <= access_forward;
  end

  // FORWARDED ROWS
  // written[1] follows written[0] one cycle after each applied row, so it
  // holds the row applied two cycles earlier whenever that one was valid.
  logic written_valid;
  logic written_new_clk;
  logic written_old_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= apply_valid;
    end
  end

  dlm_clk_gate u_gate_written_new (
    .clk        (clk),
    .enable     (apply_valid),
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
    written[0] <= row_next;
  end

  always_ff @(posedge written_old_clk) begin
    written[1] <= written[0];
  end

  // HOST ANSWER
  // A SUM_LO read keeps SUM_HI of the same row access for the SUM_HI read.
  logic        host_word;
  logic [31:0] host_value;
  logic [31:0] sum_high_held;
  logic        host_data_enable;
  logic        host_data_clk;
  logic        sum_high_enable;
  logic        sum_high_clk;

  assign host_word = host_addr[0];

  always_comb begin
    host_value = host_word ? base_high : base_low;
    if (apply_row == ROW_SUM && host_word) begin
      host_value = sum_high_held;
    end else if (apply_row == ROW_LOSS) begin
      host_value = host_word ? 32'd0 : loss_total;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_ack <= 1'b0;
    end else begin
      host_ack <= apply_valid && apply_host;
    end
  end

  assign host_data_enable = apply_valid && apply_host;
  assign sum_high_enable  = init_start || (host_data_enable && apply_row == ROW_SUM && !host_word);

  dlm_clk_gate u_gate_host_data (
    .clk        (clk),
    .enable     (host_data_enable),
    .test_enable(scan_en),
    .gated_clk  (host_data_clk)
  );

  dlm_clk_gate u_gate_sum_high (
    .clk        (clk),
    .enable     (sum_high_enable),
    .test_enable(scan_en),
    .gated_clk  (sum_high_clk)
  );

  always_ff @(posedge host_data_clk) begin
    host_data <= host_value;
  end

  always_ff @(posedge sum_high_clk) begin
    sum_high_held <= init_start ? '0 : base_high;
  end

  // MEMORIES
  // u_ram[0] holds word 0 of every row, u_ram[1] word 1.
  logic [7:0]  ram_read_addr;
  logic [7:0]  ram_write_addr;
  logic [63:0] ram_rdata;

  assign ram_read_addr  = {2'b00, read_stream, read_row};
  assign ram_write_addr = {2'b00, apply_stream, apply_row};

  dlm_sram_2p #(
    .DEPTH(256)
  ) u_ram [1:0] (
    .clk       (clk),
    .read      (read_enable),
    .read_addr (ram_read_addr),
    .rdata     (ram_rdata),
    .write     (apply_write),
    .write_addr(ram_write_addr),
    .wdata     (row_next)
  );

  // port A data is taken at the end of the access stage
  logic read_data_clk;

  dlm_clk_gate u_gate_read_data (
    .clk        (clk),
    .enable     (access_valid),
    .test_enable(scan_en),
    .gated_clk  (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= ram_rdata;
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      match_spacing: assert (!upd_valid || !(match_phase != 2'd0 || busy || init_start));
      init_when_idle: assert (!init_start || !(match_phase != 2'd0 || host_taken));
      stream_tracked: assert (!upd_valid || 32'(upd_stream) < N_STREAMS);
      host_stream_tracked: assert (!host_req || 32'(host_addr[6:3]) < N_STREAMS);
      for (int s = 0; s < N_STREAMS; s++) begin
        accumulator_in_range: assert (!(accumulator[s][ACC_W-1] && accumulator[s][ACC_W-2]));
      end
    end
  end

endmodule
