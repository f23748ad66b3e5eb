// Core register block: host requests, event counters and the initialization sequence.
module dlm_regs #(
  parameter int N_STREAMS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_reset,          // apb_rst_n seen in clk, synchronous clear
  input  logic        scan_en,
  input  logic        req_toggle,         // apb domain
  input  logic [15:0] req_addr,           // apb domain, held
  input  logic        req_write,          // apb domain, held
  input  logic [31:0] req_wdata,          // apb domain, held
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,          // held until the next request
  output logic        ack_error,          // held until the next request
  output logic        engine_hold,
  output logic        engine_discard,
  output logic        init_start,
  input  logic        init_busy,
  output logic [4:0]  latency_shift,
  output logic [4:0]  jitter_shift,
  output logic        duplicate_records_off,
  output logic [24:0] age_timeout,
  input  logic [25:0] coarse_now,
  output logic        time_load_toggle,
  output logic [47:0] time_load_value,    // held from before the toggle
  output logic        hist_lat_host_req,
  output logic        hist_jit_host_req,
  output logic [8:0]  hist_host_addr,
  input  logic        hist_lat_host_ack,
  input  logic        hist_jit_host_ack,
  input  logic [31:0] hist_lat_host_data,
  input  logic [31:0] hist_jit_host_data,
  output logic        stats_host_req,
  output logic [6:0]  stats_host_addr,    // {stream, row, word}
  input  logic        stats_host_ack,
  input  logic [31:0] stats_host_data,
  input  logic        cnt_untracked,
  input  logic [3:0]  cnt_fifo_drops,
  input  logic        cnt_insert,
  input  logic        cnt_lookup,
  input  logic        cnt_match,
  input  logic        cnt_unmatched,
  input  logic        cnt_evict,
  input  logic [2:0]  cnt_aged,
  input  logic        cnt_duplicate,
  input  logic        cnt_record_drop
);

  // words of the register page, address bits 7:2
  localparam logic [5:0] WORD_CONTROL      = 6'h10;
  localparam logic [5:0] WORD_BIN_SHIFT    = 6'h12;
  localparam logic [5:0] WORD_AGE_TIMEOUT  = 6'h13;
  localparam logic [5:0] WORD_TIME_LOAD_LO = 6'h14;
  localparam logic [5:0] WORD_TIME_LOAD_HI = 6'h15;
  localparam logic [5:0] WORD_TIME_COARSE  = 6'h16;

  // windows, address bits 13:12
  localparam logic [1:0] WINDOW_REGISTERS   = 2'd0;
  localparam logic [1:0] WINDOW_HIST_LAT    = 2'd1;
  localparam logic [1:0] WINDOW_HIST_JIT    = 2'd2;
  localparam logic [1:0] WINDOW_STATS       = 2'd3;

  localparam logic [24:0] AGE_TIMEOUT_RESET = 25'd2442;

  // The last grant before the hold makes its last memory write about 13
  // cycles later: match 3, tracker and latency unit 4, jitter bin 1,
  // histogram loop 5. The drain allows 24.
  localparam int DRAIN_CYCLES = 24;

  localparam int COUNTERS = 10;

  // INITIALIZATION SEQUENCE
  typedef enum logic [1:0] {
    RUN,          // events granted
    DRAIN,        // no grants, FIFO heads dropped, updates in flight finish
    SWEEP_START,  // init_start sent, busy awaited
    SWEEP         // memories and unit state being cleared
  } init_state_t;

  init_state_t                       init_state;
  logic [$clog2(DRAIN_CYCLES)-1:0]   drain_count;
  logic                              initializing;
  logic                              clear_request;

  assign initializing   = init_state != RUN;
  assign engine_hold    = initializing;
  assign engine_discard = initializing;

  // The pipelines are empty after reset, so the sequence starts at the sweep.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_state  <= DRAIN;
      drain_count <= '0;
      init_start  <= 1'b0;
    end else begin
      init_start <= 1'b0;
      case (init_state)
        RUN: begin
          if (clear_request) begin
            init_state  <= DRAIN;
            drain_count <= ($clog2(DRAIN_CYCLES))'(DRAIN_CYCLES - 1);
          end
        end
        DRAIN: begin
          if (drain_count == '0) begin
            init_start <= 1'b1;
            init_state <= SWEEP_START;
          end else begin
            drain_count <= drain_count - 1'b1;
          end
        end
        SWEEP_START: begin
          if (init_busy) begin
            init_state <= SWEEP;
          end
        end
        default: begin
          if (!init_busy) begin
            init_state <= RUN;
          end
        end
      endcase
    end
  end

  // HOST REQUEST
  typedef enum logic [1:0] {
    OP_IDLE,
    OP_DECODE,  // address taken, register accessed
    OP_MEMORY,  // memory read in flight
    OP_ANSWER   // answer held, acknowledge flips
  } op_state_t;

  op_state_t  op_state;
  logic       request_sync;
  logic       request_level;
  logic       request_seen;
  logic       accept;
  logic [1:0] op_window;
  logic [8:0] op_word;
  logic       op_write;
  logic       memory_ack;
  logic       register_write;

  // The request passes one flop more than the synchronizer of apb_reset, so
  // an APB reset that clears req_toggle always clears this end first and the
  // held request is never served twice.
  dlm_sync u_sync_request (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req_toggle),
    .q    (request_sync)
  );

  assign accept     = request_level != request_seen && op_state == OP_IDLE && !apb_reset;
  assign memory_ack = hist_lat_host_ack || hist_jit_host_ack || stats_host_ack;

  // A memory read in flight at an APB reset runs to its end, so that its late
  // acknowledge is never taken for a later request. Only the answer is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_level     <= 1'b0;
      request_seen      <= 1'b0;
      ack_toggle        <= 1'b0;
      op_state          <= OP_IDLE;
      hist_lat_host_req <= 1'b0;
      hist_jit_host_req <= 1'b0;
      stats_host_req    <= 1'b0;
    end else begin
      request_level <= request_sync;

      case (op_state)
        OP_IDLE: begin
          if (accept) begin
            request_seen <= request_level;
            op_state     <= OP_DECODE;
          end
        end
        OP_DECODE: begin
          if (initializing || op_window == WINDOW_REGISTERS) begin
            op_state <= OP_ANSWER;
          end else begin
            hist_lat_host_req <= op_window == WINDOW_HIST_LAT;
            hist_jit_host_req <= op_window == WINDOW_HIST_JIT;
            stats_host_req    <= op_window == WINDOW_STATS;
            op_state          <= OP_MEMORY;
          end
        end
        OP_MEMORY: begin
          if (memory_ack) begin
            hist_lat_host_req <= 1'b0;
            hist_jit_host_req <= 1'b0;
            stats_host_req    <= 1'b0;
            op_state          <= OP_ANSWER;
          end
        end
        default: begin
          ack_toggle <= request_seen;
          op_state   <= OP_IDLE;
        end
      endcase

      // handshake end cleared while the APB side is in reset
      if (apb_reset) begin
        request_seen <= 1'b0;
        ack_toggle   <= 1'b0;
      end

      // memories answer only what was asked, and only mapped words arrive
      if (hist_lat_host_ack) begin
        assert (hist_lat_host_req);
      end
      if (hist_jit_host_ack) begin
        assert (hist_jit_host_req);
      end
      if (stats_host_ack) begin
        assert (stats_host_req);
      end
      if (op_state == OP_DECODE) begin
        case (op_window)
          WINDOW_REGISTERS: assert (op_word[8:6] == 3'd0);
          WINDOW_STATS:     assert (32'(op_word) < 8 * N_STREAMS);
          default:          assert (32'(op_word) < 32 * N_STREAMS);
        endcase
      end
    end
  end

  // request fields, stable while the request is open
  logic op_clk;

  dlm_clk_gate u_gate_op (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_window <= req_addr[13:12];
    op_word   <= req_addr[10:2];
    op_write  <= req_write;
  end

  assign hist_host_addr  = op_word;
  assign stats_host_addr = op_word[6:0];

  // REGISTER FILE
  // The gated registers take their reset values through their gates while
  // rst_n is low, in place of an asynchronous reset. A gated flop sees no
  // clock edge in reset, and a simulator that starts with the reset already
  // low never shows it the falling edge either.
  logic        loading;
  logic        write_bin_shift;
  logic        write_age_timeout;
  logic        write_time_low;
  logic        write_time_high;
  logic        clk_bin_shift;
  logic        clk_age_timeout;
  logic        clk_time_low;
  logic        clk_time_high;
  logic [31:0] time_load_low;
  logic [15:0] time_load_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b1;
    end else begin
      loading <= 1'b0;
    end
  end

  assign register_write    = op_state == OP_DECODE && op_write && !initializing && op_window == WINDOW_REGISTERS;
  assign write_bin_shift   = loading || (register_write && op_word[5:0] == WORD_BIN_SHIFT);
  assign write_age_timeout = loading || (register_write && op_word[5:0] == WORD_AGE_TIMEOUT);
  assign write_time_low    = loading || (register_write && op_word[5:0] == WORD_TIME_LOAD_LO);
  assign write_time_high   = loading || (register_write && op_word[5:0] == WORD_TIME_LOAD_HI);

  dlm_clk_gate u_gate_bin_shift (
    .clk        (clk),
    .enable     (write_bin_shift),
    .test_enable(scan_en),
    .gated_clk  (clk_bin_shift)
  );

  dlm_clk_gate u_gate_age_timeout (
    .clk        (clk),
    .enable     (write_age_timeout),
    .test_enable(scan_en),
    .gated_clk  (clk_age_timeout)
  );

  dlm_clk_gate u_gate_time_low (
    .clk        (clk),
    .enable     (write_time_low),
    .test_enable(scan_en),
    .gated_clk  (clk_time_low)
  );

  dlm_clk_gate u_gate_time_high (
    .clk        (clk),
    .enable     (write_time_high),
    .test_enable(scan_en),
    .gated_clk  (clk_time_high)
  );

  // req_wdata has been held since before the request toggled
  always_ff @(posedge clk_bin_shift) begin
    latency_shift         <= loading ? 5'd0 : req_wdata[4:0];
    jitter_shift          <= loading ? 5'd0 : req_wdata[12:8];
    duplicate_records_off <= loading ? 1'b0 : req_wdata[16];
  end

  always_ff @(posedge clk_age_timeout) begin
    age_timeout <= loading ? AGE_TIMEOUT_RESET : req_wdata[24:0];
  end

  always_ff @(posedge clk_time_low) begin
    time_load_low <= loading ? 32'd0 : req_wdata;
  end

  always_ff @(posedge clk_time_high) begin
    time_load_high <= loading ? 16'd0 : req_wdata[15:0];
  end

  // CONTROL
  // The load words feed the time base directly. They cannot change until the
  // clear that every load starts has ended, long after the tap domain took them.
  logic write_control;

  assign write_control    = register_write && op_word[5:0] == WORD_CONTROL;
  assign clear_request    = write_control && (req_wdata[0] || req_wdata[1]);
  assign time_load_value  = {time_load_high, time_load_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_load_toggle <= 1'b0;
    end else if (write_control && req_wdata[1]) begin
      time_load_toggle <= !time_load_toggle;
    end
  end

  // EVENT COUNTERS
  // Inputs are registered first, since some come late in the cycle.
  logic       insert_q;
  logic       lookup_q;
  logic       match_q;
  logic       unmatched_q;
  logic       untracked_q;
  logic       evict_q;
  logic [2:0] aged_q;
  logic [3:0] fifo_drops_q;
  logic       record_drop_q;
  logic       duplicate_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_q      <= 1'b0;
      lookup_q      <= 1'b0;
      match_q       <= 1'b0;
      unmatched_q   <= 1'b0;
      untracked_q   <= 1'b0;
      evict_q       <= 1'b0;
      aged_q        <= 3'd0;
      fifo_drops_q  <= 4'd0;
      record_drop_q <= 1'b0;
      duplicate_q   <= 1'b0;
    end else begin
      insert_q      <= cnt_insert;
      lookup_q      <= cnt_lookup;
      match_q       <= cnt_match;
      unmatched_q   <= cnt_unmatched;
      untracked_q   <= cnt_untracked;
      evict_q       <= cnt_evict;
      aged_q        <= cnt_aged;
      fifo_drops_q  <= cnt_fifo_drops;
      record_drop_q <= cnt_record_drop;
      duplicate_q   <= cnt_duplicate;
    end
  end

  // in address order from 0x080
  logic        counted   [COUNTERS];  // counter steps at the next edge
  logic [3:0]  increment [COUNTERS];
  logic [31:0] counter   [COUNTERS];

  assign counted[0] = insert_q;
  assign counted[1] = lookup_q;
  assign counted[2] = match_q;
  assign counted[3] = unmatched_q;
  assign counted[4] = untracked_q;
  assign counted[5] = evict_q;
  assign counted[6] = aged_q != 3'd0;
  assign counted[7] = fifo_drops_q != 4'd0;
  assign counted[8] = record_drop_q;
  assign counted[9] = duplicate_q;

  assign increment[0] = 4'd1;
  assign increment[1] = 4'd1;
  assign increment[2] = 4'd1;
  assign increment[3] = 4'd1;
  assign increment[4] = 4'd1;
  assign increment[5] = 4'd1;
  assign increment[6] = {1'd0, aged_q};
  assign increment[7] = fifo_drops_q;
  assign increment[8] = 4'd1;
  assign increment[9] = 4'd1;

  // initializing is high from the first clock edge in reset, so the gates
  // also pass the reset and the clear.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic counter_enable;
    logic counter_clk;

    assign counter_enable = initializing || counted[i];

    dlm_clk_gate u_gate_counter (
      .clk        (clk),
      .enable     (counter_enable),
      .test_enable(scan_en),
      .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[i] <= 32'd0;
      end else if (initializing) begin
        counter[i] <= 32'd0;
      end else begin
        counter[i] <= counter[i] + 32'(increment[i]);
      end
    end
  end

  // ANSWER
  logic [31:0] register_rdata;
  logic [31:0] memory_rdata;

  always_comb begin
    case (op_word[5:0])
      WORD_BIN_SHIFT:    register_rdata = {15'd0, duplicate_records_off, 3'd0, jitter_shift, 3'd0, latency_shift};
      WORD_AGE_TIMEOUT:  register_rdata = {7'd0, age_timeout};
      WORD_TIME_LOAD_LO: register_rdata = time_load_low;
      WORD_TIME_LOAD_HI: register_rdata = {16'd0, time_load_high};
      WORD_TIME_COARSE:  register_rdata = {6'd0, coarse_now};
      6'h20:             register_rdata = counter[0];
      6'h21:             register_rdata = counter[1];
      6'h22:             register_rdata = counter[2];
      6'h23:             register_rdata = counter[3];
      6'h24:             register_rdata = counter[4];
      6'h25:             register_rdata = counter[5];
      6'h26:             register_rdata = counter[6];
      6'h27:             register_rdata = counter[7];
      6'h28:             register_rdata = counter[8];
      6'h29:             register_rdata = counter[9];
      default:           register_rdata = 32'd0;
    endcase
  end

  always_comb begin
    case (op_window)
      WINDOW_HIST_LAT: memory_rdata = hist_lat_host_data;
      WINDOW_HIST_JIT: memory_rdata = hist_jit_host_data;
      default:         memory_rdata = stats_host_data;
    endcase
  end

  // Held data without reset: read across the crossing only after the toggle.
  // A memory read leaves ack_error low, as the decode that sent it did.
  logic answer_enable;
  logic answer_clk;

  assign answer_enable = op_state == OP_DECODE || (op_state == OP_MEMORY && memory_ack);

  dlm_clk_gate u_gate_answer (
    .clk        (clk),
    .enable     (answer_enable),
    .test_enable(scan_en),
    .gated_clk  (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    ack_rdata <= (op_state == OP_DECODE) ? register_rdata : memory_rdata;
    ack_error <= op_state == OP_DECODE && initializing;
  end

endmodule
