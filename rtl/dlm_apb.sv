// APB3 slave with the host-domain registers and the request side of the core handshake.
module dlm_apb #(
  parameter int N_STREAMS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_reset,      // rst_n seen in clk, synchronous clear
  input  logic [15:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        mode_x_req,
  input  logic        mode_x_active,
  input  logic        mode_switching,
  output logic [7:0]  tap_roles,       // qualified by tap_roles_en
  output logic        tap_roles_en,
  output logic        req_toggle,
  output logic [15:0] req_addr,        // held from before the toggle until the acknowledge
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,      // core domain
  input  logic [31:0] ack_rdata,       // core domain, held
  input  logic        ack_error        // core domain, held
);

  localparam logic [31:0] ID_VALUE = 32'h444C_4D03;

  // words of the register page, paddr[7:2]
  localparam logic [5:0] WORD_ID            = 6'h00;
  localparam logic [5:0] WORD_MODE          = 6'h01;
  localparam logic [5:0] WORD_STATUS        = 6'h02;
  localparam logic [5:0] WORD_TAP_ROLE      = 6'h03;
  localparam logic [5:0] WORD_MODE_SWITCHES = 6'h04;
  localparam logic [5:0] WORD_STREAMS       = 6'h05;
  localparam logic [5:0] WORD_CONTROL       = 6'h10;
  localparam logic [5:0] WORD_BIN_SHIFT     = 6'h12;
  localparam logic [5:0] WORD_TIME_LOAD_HI  = 6'h15;
  localparam logic [5:0] WORD_TIME_COARSE   = 6'h16;
  localparam logic [5:0] WORD_COUNTER_FIRST = 6'h20;
  localparam logic [5:0] WORD_COUNTER_LAST  = 6'h29;

  // memory windows, paddr[13:12]
  localparam logic [1:0] WINDOW_REGISTERS   = 2'd0;
  localparam logic [1:0] WINDOW_STATS       = 2'd3;

  localparam int HIST_WORDS  = 32 * N_STREAMS;
  localparam int STATS_WORDS = 8 * N_STREAMS;

  // ADDRESS DECODE
  logic [1:0] window;
  logic [5:0] page_word;
  logic [8:0] memory_word;
  logic       page_zero;
  logic       local_hit;
  logic       local_writable;
  logic       core_hit;
  logic       core_writable;
  logic       taps_on;
  logic       refused;

  assign window      = paddr[13:12];
  assign page_word   = paddr[7:2];
  assign memory_word = paddr[10:2];
  assign page_zero   = paddr[15:8] == 8'd0;

  always_comb begin
    local_hit      = 1'b0;
    local_writable = 1'b0;
    core_hit       = 1'b0;
    core_writable  = 1'b0;

    if (page_zero) begin
      local_hit      = page_word <= WORD_STREAMS;
      local_writable = page_word == WORD_MODE || page_word == WORD_TAP_ROLE;
      core_hit       = page_word == WORD_CONTROL
                    || (page_word >= WORD_BIN_SHIFT && page_word <= WORD_TIME_COARSE)
                    || (page_word >= WORD_COUNTER_FIRST && page_word <= WORD_COUNTER_LAST);
      core_writable  = page_word == WORD_CONTROL
                    || (page_word >= WORD_BIN_SHIFT && page_word <= WORD_TIME_LOAD_HI);
    end else if (paddr[15:14] == 2'd0 && window != WINDOW_REGISTERS && !paddr[11]) begin
      core_hit = 32'(memory_word) < (window == WINDOW_STATS ? STATS_WORDS : HIST_WORDS);
    end
  end

  // roles 1 and 2 are on, 0 and 3 off
  logic [7:0] tap_role_value;

  always_comb begin
    taps_on = 1'b0;
    for (int t = 0; t < 4; t++) begin
      taps_on = taps_on | (tap_role_value[2*t] ^ tap_role_value[2*t+1]);
    end
  end

  // A time load with a tap on is refused here and never reaches the core.
  assign refused = pwrite && page_zero && page_word == WORD_CONTROL && pwdata[1] && taps_on;

  // HOST-DOMAIN REGISTERS
  logic [31:0] mode_switches;
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = 32'd0;
    if (local_hit) begin
      case (page_word)
        WORD_ID:            local_rdata = ID_VALUE;
        WORD_MODE:          local_rdata = {31'd0, mode_x_req};
        WORD_STATUS:        local_rdata = {29'd0, core_reset, mode_switching, mode_x_active};
        WORD_TAP_ROLE:      local_rdata = {24'd0, tap_role_value};
        WORD_MODE_SWITCHES: local_rdata = mode_switches;
        default:            local_rdata = 32'(N_STREAMS);
      endcase
    end
  end

  // TRANSFER CONTROL
  typedef enum logic [1:0] {
    IDLE,     // no transfer taken
    LAUNCH,   // request held, toggle flips at the next edge
    WAIT,     // acknowledge awaited
    RESPOND   // pready high, the transfer ends at the next edge
  } state_t;

  state_t state;
  logic   start;
  logic   launch;
  logic   local_write;
  logic   bad_access;
  logic   ack_sync;
  logic   ack_seen;
  logic   link_ready;

  // The acknowledge passes one flop more than the core reset's synchronizer.
  // A core reset that clears ack_toggle is therefore seen here no later than
  // the changed toggle, and the stale ack_rdata is never taken.
  dlm_sync u_sync_ack (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (ack_toggle),
    .q    (ack_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
    end
  end

  assign link_ready  = !core_reset && req_toggle == ack_seen;
  // A transfer starts on psel alone, so that one whose setup phase fell in
  // this end's reset still completes; penable is not needed.
  assign start       = state == IDLE && psel;
  assign bad_access  = !(local_hit || core_hit) || (pwrite && !(local_writable || core_writable)) || refused;
  assign launch      = start && core_hit && !bad_access && link_ready;
  assign local_write = start && pwrite && local_writable && local_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      req_toggle <= 1'b0;
      pslverr    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (launch) begin
            state <= LAUNCH;
          end else if (start) begin
            pslverr <= bad_access || !local_hit;
            state   <= RESPOND;
          end
        end
        LAUNCH: begin
          if (core_reset) begin
            pslverr <= 1'b1;
            state   <= RESPOND;
          end else begin
            req_toggle <= !req_toggle;
            state      <= WAIT;
          end
        end
        WAIT: begin
          if (core_reset) begin
            pslverr <= 1'b1;
            state   <= RESPOND;
          end else if (ack_seen == req_toggle) begin
            pslverr <= ack_error;
            state   <= RESPOND;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // handshake end cleared while the core is in reset
      if (core_reset) begin
        req_toggle <= 1'b0;
      end

      // a transfer answered is in its access phase
      if (state == RESPOND) begin
        assert (psel && penable);
      end
    end
  end

  assign pready = state == RESPOND;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prdata <= 32'd0;
    end else if (start) begin
      prdata <= local_rdata;
    end else if (state == WAIT && ack_seen == req_toggle) begin
      prdata <= ack_rdata;
    end
  end

  // REQUEST TO THE CORE
  // Only the address bits that the core decodes are held.
  logic [1:0] req_window;
  logic [8:0] req_word;

  always_ff @(posedge clk) begin
    if (launch) begin
      req_window <= window;
      req_word   <= memory_word;
      req_write  <= pwrite;
      req_wdata  <= pwdata;
    end
  end

  assign req_addr = {2'd0, req_window, 1'b0, req_word, 2'd0};

  // MODE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_x_req    <= 1'b0;
      mode_switches <= 32'd0;
    end else if (local_write && page_word == WORD_MODE) begin
      mode_x_req <= pwdata[0];
      if (pwdata[0] != mode_x_req) begin
        mode_switches <= mode_switches + 32'd1;
      end
    end
  end

  // TAP ROLES
  // A write drops tap_roles_en, changes tap_roles two cycles later and raises
  // the enable one cycle after that. Taps run at 125 MHz or more, so their
  // two-flop synchronizer has seen the enable low within 24 ns, well inside
  // the 40 ns before the roles move. A tap keeps its role while it sees the
  // enable low and takes the new one within 24 ns of the enable's rise, 84 ns
  // after the write.
  logic [1:0] role_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_role_value <= 8'd0;
      tap_roles_en   <= 1'b0;
      role_step      <= 2'd3;
    end else if (local_write && page_word == WORD_TAP_ROLE) begin
      tap_role_value <= pwdata[7:0];
      tap_roles_en   <= 1'b0;
      role_step      <= 2'd3;
    end else if (role_step != 2'd0) begin
      role_step <= role_step - 2'd1;
      if (role_step == 2'd1) begin
        tap_roles_en <= 1'b1;
      end
    end
  end

  // No reset, so that an APB reset never moves the roles under a tap that
  // still sees the enable high. The sequence after reset loads them.
  always_ff @(posedge clk) begin
    if (role_step == 2'd2) begin
      tap_roles <= tap_role_value;
    end
  end

endmodule
