// Receive tap: stamps the start frame delimiter and parses the probe header.
module dlm_tap
  import dlm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              mode_x,
  input  logic              apb_reset,    // synchronous clear, turns the tap off
  input  logic              role_en,      // apb domain
  input  logic [1:0]        role,         // apb domain, qualified by role_en
  input  logic [15:0]       rxd,
  input  logic [1:0]        rxdv,
  input  logic              rxer,
  input  logic [TIME_W-1:0] time_now,
  input  logic              fifo_full,
  output logic              event_write,
  output tap_event_t        event_data
);

  localparam logic [7:0]  PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0]  SFD_BYTE      = 8'hD5;
  localparam logic [15:0] PROBE_TYPE    = 16'h88B5;
  localparam int          HEADER_BYTES  = 20;  // addresses, type, stream, sequence
  localparam int          QUIET_CYCLES  = 4;

  localparam logic [1:0] ROLE_INGRESS = 2'd1;
  localparam logic [1:0] ROLE_EGRESS  = 2'd2;

  // Two tap cycles pass between the SFD at the pins and the timestamp
  // register, so the stamp takes the counter back by two steps.
  localparam logic [TS_W-1:0] BACK_G       = TS_W'(2 * 80);
  localparam logic [TS_W-1:0] BACK_X_LANE0 = TS_W'(2 * 64);
  localparam logic [TS_W-1:0] BACK_X_LANE1 = TS_W'(2 * 64 - 32);

  typedef enum logic [1:0] {
    WAIT_IDLE,  // inside a frame or after an error, waits for an idle byte
    IDLE,       // idle or preamble bytes, waits for the SFD
    HEADER
  } parse_state_t;

  typedef struct packed {
    parse_state_t state;
    logic [4:0]   count;
  } parse_t;

  typedef struct packed {
    parse_t next;
    logic   take;   // header byte shifted in
    logic   sfd;
    logic   done;   // last sequence byte
  } slot_t;

  // PIN CAPTURE
  logic [15:0] rxd_q;
  logic [1:0]  rxdv_q;
  logic        rxer_q;

  always_ff @(posedge clk) begin
    rxd_q <= rxd;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxdv_q <= '0;
      rxer_q <= 1'b0;
    end else begin
      rxdv_q <= rxdv;
      rxer_q <= rxer;
    end
  end

  // MODE CHANGE
  // mode_previous is the mode in which the captured bytes were received.
  logic       mode_previous;
  logic       mode_change;
  logic [2:0] quiet;
  logic       blocked;

  assign mode_change = mode_x ^ mode_previous;
  assign blocked     = mode_change | (quiet != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_previous <= 1'b0;
      quiet         <= '0;
    end else begin
      mode_previous <= mode_x;
      if (mode_change) begin
        quiet <= 3'(QUIET_CYCLES);
      end else if (quiet != '0) begin
        quiet <= quiet - 3'd1;
      end
    end
  end

  // ROLE
  // The role is taken while the synchronized enable is high and kept while
  // it is low, so a write that leaves this tap's role as it was never turns
  // it off. An APB reset turns it off.
  logic       role_en_sync;
  logic [1:0] role_q;
  logic       active;

  dlm_sync u_sync_role_en (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (role_en),
    .q    (role_en_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      role_q <= '0;
    end else if (apb_reset) begin
      role_q <= '0;
    end else if (role_en_sync) begin
      role_q <= role;
    end
  end

  assign active = (role_q == ROLE_INGRESS) || (role_q == ROLE_EGRESS);

  // BYTE PARSER
  // One call handles one byte time. rxer covers both byte times of a cycle.
  function automatic slot_t parse_byte(input parse_t current, input logic valid, input logic is_preamble,
                                       input logic is_sfd, input logic error, input logic tap_on);
    slot_t result;
    result.next = current;
    result.take = 1'b0;
    result.sfd  = 1'b0;
    result.done = 1'b0;
    case (current.state)
      WAIT_IDLE: begin
        if (!valid) begin
          result.next.state = IDLE;
        end
      end
      IDLE: begin
        if (valid && is_sfd && !error && tap_on) begin
          result.next.state = HEADER;
          result.next.count = '0;
          result.sfd        = 1'b1;
        end else if (valid && (error || !is_preamble)) begin
          result.next.state = WAIT_IDLE;
        end
      end
      default: begin  // HEADER
        if (!valid) begin
          result.next.state = IDLE;
        end else if (error) begin
          result.next.state = WAIT_IDLE;
        end else begin
          result.take       = 1'b1;
          result.next.count = current.count + 5'd1;
          if (current.count == 5'(HEADER_BYTES - 1)) begin
            result.next.state = WAIT_IDLE;
            result.done       = 1'b1;
          end
        end
      end
    endcase
    return result;
  endfunction

  parse_t      parse;
  slot_t       lane0;
  slot_t       lane1;
  parse_t      parse_next;
  logic        take0;
  logic        take1;
  logic        sfd_found;
  logic        sfd_in_lane1;
  logic        header_done;

  always_comb begin
    lane0 = parse_byte(parse, rxdv_q[0], rxd_q[7:0] == PREAMBLE_BYTE, rxd_q[7:0] == SFD_BYTE, rxer_q, active);
    lane1 = parse_byte(lane0.next, rxdv_q[1], rxd_q[15:8] == PREAMBLE_BYTE, rxd_q[15:8] == SFD_BYTE, rxer_q, active);

    if (!mode_previous) begin
      lane1.next = lane0.next;
      lane1.take = 1'b0;
      lane1.sfd  = 1'b0;
      lane1.done = 1'b0;
    end

    parse_next   = lane1.next;
    take0        = lane0.take;
    take1        = lane1.take;
    sfd_found    = lane0.sfd | lane1.sfd;
    sfd_in_lane1 = lane1.sfd;
    header_done  = lane0.done | lane1.done;

    if (blocked) begin
      parse_next.state = WAIT_IDLE;
      take0            = 1'b0;
      take1            = 1'b0;
      sfd_found        = 1'b0;
      header_done      = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse.state <= WAIT_IDLE;
      parse.count <= '0;
    end else begin
      parse <= parse_next;
    end
  end

  // HEADER FIELDS
  // The last eight header bytes are type, stream and sequence number.
  logic [63:0] header;
  logic [63:0] header_next;
  logic        header_pair;  // two bytes shift in
  logic        header_clk;

  // The gate opens only when a byte is taken, and then lane 0 is taken
  // exactly when the parser starts the cycle in HEADER. The lanes are chosen
  // from the registered state, so the 64 multiplexers wait for no SFD detect.
  // A pair also shifts in an invalid lane 1, because a header cut short is
  // never read.
  assign header_pair = parse.state == HEADER && mode_previous && parse.count != 5'(HEADER_BYTES - 1);

  always_comb begin
    if (parse.state != HEADER) begin
      header_next = {header[55:0], rxd_q[15:8]};
    end else if (header_pair) begin
      header_next = {header[47:0], rxd_q[7:0], rxd_q[15:8]};
    end else begin
      header_next = {header[55:0], rxd_q[7:0]};
    end
  end

  dlm_clk_gate u_gate_header (
    .clk        (clk),
    .enable     (take0 || take1),
    .test_enable(scan_en),
    .gated_clk  (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= header_next;
  end

  // SFD AND TIMESTAMP
  logic            sfd_q;
  logic            sfd_lane1_q;
  logic            egress_q;
  logic [TS_W-1:0] back;
  logic [TS_W-1:0] timestamp;
  logic            timestamp_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sfd_q <= 1'b0;
    end else begin
      sfd_q <= sfd_found;
    end
  end

  always_ff @(posedge clk) begin
    if (sfd_found) begin
      sfd_lane1_q <= sfd_in_lane1;
      egress_q    <= (role_q == ROLE_EGRESS);
    end
  end

  always_comb begin
    if (!mode_previous) begin
      back = BACK_G;
    end else if (sfd_lane1_q) begin
      back = BACK_X_LANE1;
    end else begin
      back = BACK_X_LANE0;
    end
  end

  dlm_clk_gate u_gate_timestamp (
    .clk        (clk),
    .enable     (sfd_q),
    .test_enable(scan_en),
    .gated_clk  (timestamp_clk)
  );

  always_ff @(posedge timestamp_clk) begin
    timestamp <= time_now[TS_W-1:0] - back;
  end

  // EVENT WRITE
  logic              header_done_q;
  logic              event_ready;
  logic [DROP_W-1:0] drops;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_done_q <= 1'b0;
    end else begin
      header_done_q <= header_done;
    end
  end

  assign event_ready = header_done_q && (header[63:48] == PROBE_TYPE);
  assign event_write = event_ready && !fifo_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= '0;
    end else if (event_write) begin
      drops <= '0;
    end else if (event_ready && (drops != '1)) begin
      drops <= drops + 1'b1;
    end
  end

  assign event_data.egress = egress_q;
  assign event_data.drops  = drops;
  assign event_data.ts     = timestamp;
  assign event_data.stream = header[47:32];
  assign event_data.seq    = header[31:0];

  // CHECKS
  always @(posedge clk) begin
    if (rst_n && (take0 || take1)) begin
      header_lane0: assert (take0 == (parse.state == HEADER));
      header_lanes: assert ((take0 && take1) == (header_pair && rxdv_q[1]));
    end
  end

endmodule
