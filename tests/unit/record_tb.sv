module record_tb;

  localparam int  FIFO_DEPTH       = 8;
  localparam int  SWEEP_CYCLES     = 512;      // initialization sweep of the memories
  localparam real RESET_LOW_NS     = 1000.0;   // shortest rst_n
  localparam int  APB_RESET_CYCLES = 8;        // shortest apb_rst_n
  localparam int  NEAR             = 6;        // cycles around a decode that messages and coverage name
  localparam int  COVERED          = 3;        // offsets from the decode that must each meet a duplicate
  localparam int  FORCED_OFFSETS   = 14;       // offer cycles swept from the request toggle
  localparam int  WRITE_RESETS     = 12;       // reset cycles swept from the request toggle
  localparam int  ERROR_PRINTS     = 40;       // in each stretch of one phase

  localparam logic [15:0] ADDR_CONTROL      = 16'h0040;
  localparam logic [15:0] ADDR_BIN_SHIFT    = 16'h0048;
  localparam logic [15:0] ADDR_RECORD_DROPS = 16'h00A0;
  localparam logic [31:0] BIN_SHIFT_FIELDS  = 32'h0001_1F1F;
  localparam int          FIELD_BIT         = 16;

  typedef enum {EXPECT_OK, EXPECT_ERROR, EXPECT_EITHER} expect_t;
  typedef enum {READY_HIGH, READY_RANDOM, READY_LOW} ready_mode_t;
  typedef enum {LINK_IDLE, LINK_LAUNCH, LINK_WAIT} link_state_t;

  typedef enum {
    OUTCOME_QUEUED,
    OUTCOME_DELIVERED,
    OUTCOME_GATED,      // duplicate kept out by the field
    OUTCOME_DROPPED,    // FIFO full
    OUTCOME_IN_RESET,   // offered while the core was in reset
    OUTCOME_LOST,       // held in the FIFO when the core reset
    OUTCOME_SKIPPED     // reported missing when a later record left
  } outcome_t;

  typedef struct {
    longint cycle;
    bit     old_value;
    bit     new_value;
  } change_t;

  // CLOCKS AND RESETS
  real   core_period;
  real   apb_period;
  real   core_phase;
  real   apb_phase;
  bit    clocks_set;
  string mode_name;
  int    seed;
  int    sweep_trials;

  logic core_clk      = 1'b0;
  logic apb_clk       = 1'b0;
  logic rst_n         = 1'b1;
  logic apb_rst_n_pin = 1'b1;
  logic tap_rst_n;
  logic core_rst_n;
  logic apb_rst_n;
  logic core_apb_reset;
  logic apb_core_reset;

  dlm_resets u_resets (
    .rst_n         (rst_n),
    .apb_rst_n_pin (apb_rst_n_pin),
    .scan_mode     (1'b0),
    .tap_clk       (core_clk),
    .core_clk      (core_clk),
    .apb_clk       (apb_clk),
    .tap_rst_n     (tap_rst_n),
    .core_rst_n    (core_rst_n),
    .apb_rst_n     (apb_rst_n),
    .core_apb_reset(core_apb_reset),
    .apb_core_reset(apb_core_reset)
  );

  // DEVICE UNDER TEST
  logic        req_toggle = 1'b0;
  logic [15:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        init_start;
  logic        init_busy;
  logic [4:0]  latency_shift;
  logic [4:0]  jitter_shift;
  logic        duplicate_records_off;
  logic        record_valid = 1'b0;
  logic [63:0] record_data  = '0;
  logic        rec_valid;
  logic        rec_ready    = 1'b0;
  logic [63:0] rec_data;
  logic        cnt_record_drop;

  dlm_regs #(
    .N_STREAMS(16)
  ) u_regs (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .apb_reset            (core_apb_reset),
    .scan_en              (1'b0),
    .req_toggle           (req_toggle),
    .req_addr             (req_addr),
    .req_write            (req_write),
    .req_wdata            (req_wdata),
    .ack_toggle           (ack_toggle),
    .ack_rdata            (ack_rdata),
    .ack_error            (ack_error),
    .engine_hold          (),
    .engine_discard       (),
    .init_start           (init_start),
    .init_busy            (init_busy),
    .latency_shift        (latency_shift),
    .jitter_shift         (jitter_shift),
    .duplicate_records_off(duplicate_records_off),
    .age_timeout          (),
    .coarse_now           (26'd0),
    .time_load_toggle     (),
    .time_load_value      (),
    .hist_lat_host_req    (),
    .hist_jit_host_req    (),
    .hist_host_addr       (),
    .hist_lat_host_ack    (1'b0),
    .hist_jit_host_ack    (1'b0),
    .hist_lat_host_data   (32'd0),
    .hist_jit_host_data   (32'd0),
    .stats_host_req       (),
    .stats_host_addr      (),
    .stats_host_ack       (1'b0),
    .stats_host_data      (32'd0),
    .cnt_untracked        (1'b0),
    .cnt_fifo_drops       (4'd0),
    .cnt_insert           (1'b0),
    .cnt_lookup           (1'b0),
    .cnt_match            (1'b0),
    .cnt_unmatched        (1'b0),
    .cnt_evict            (1'b0),
    .cnt_aged             (3'd0),
    .cnt_duplicate        (1'b0),
    .cnt_record_drop      (cnt_record_drop)
  );

  dlm_record u_record (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .in_valid       (record_valid),
    .in_data        (record_data),
    .drop_duplicates(duplicate_records_off),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .cnt_drop       (cnt_record_drop)
  );

  // MEMORY SWEEP
  // Stands in for the memories' busy flags, which rise after init_start and
  // fall when the sweep is done.
  int sweep_left;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      init_busy  <= 1'b0;
      sweep_left <= 0;
    end else if (init_start) begin
      init_busy  <= 1'b1;
      sweep_left <= SWEEP_CYCLES - 1;
    end else if (sweep_left != 0) begin
      sweep_left <= sweep_left - 1;
    end else begin
      init_busy <= 1'b0;
    end
  end

  // RANDOM NUMBERS
  // One generator for both simulators, so that a seed gives the same stimulus.
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // ERRORS
  longint      cycle;
  int unsigned errors;
  int unsigned phase_errors;
  string       phase;
  string       phase_reported;

  task automatic fail(input string message);
    errors++;
    if (phase != phase_reported) begin
      phase_reported = phase;
      phase_errors   = 0;
    end
    phase_errors++;
    if (phase_errors <= ERROR_PRINTS) begin
      $display("ERROR %s, core cycle %0d, %0t: %s", mode_name, cycle, $realtime, message);
    end
  endtask

  // APB END OF THE HANDSHAKE
  // Kept as the APB slave keeps it: address, direction and data held from the
  // launch, the toggle one apb_clk edge later, the acknowledge taken three
  // flops after the core, and the end cleared while the core is in reset.
  link_state_t link_state;
  logic [2:0]  ack_stages;
  logic        ack_seen;
  int          commands_issued;
  int          commands_taken;
  int          responses;
  bit          response_error;
  logic [31:0] response_data;
  int          requests_sent;
  longint      request_cycle;

  logic [15:0] command_address;
  bit          command_write;
  logic [31:0] command_data;
  expect_t     command_expect;

  assign ack_seen = ack_stages[2];

  always @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ack_stages <= '0;
    end else begin
      ack_stages <= {ack_stages[1:0], ack_toggle};
    end
  end

  always @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      link_state <= LINK_IDLE;
      req_toggle <= 1'b0;
    end else begin
      case (link_state)
        LINK_IDLE: begin
          if (commands_taken != commands_issued) begin
            commands_taken <= commands_taken + 1;
            if (apb_core_reset || req_toggle != ack_seen) begin
              response_error <= 1'b1;
              responses      <= responses + 1;
            end else begin
              req_addr   <= {2'd0, command_address[13:12], 1'b0, command_address[10:2], 2'd0};
              req_write  <= command_write;
              req_wdata  <= command_data;
              link_state <= LINK_LAUNCH;
            end
          end
        end
        LINK_LAUNCH: begin
          if (apb_core_reset) begin
            response_error <= 1'b1;
            responses      <= responses + 1;
            link_state     <= LINK_IDLE;
          end else begin
            req_toggle    <= !req_toggle;
            requests_sent <= requests_sent + 1;
            request_cycle <= cycle;
            link_state    <= LINK_WAIT;
          end
        end
        default: begin
          if (apb_core_reset) begin
            response_error <= 1'b1;
            responses      <= responses + 1;
            link_state     <= LINK_IDLE;
          end else if (ack_seen == req_toggle) begin
            response_error <= ack_error;
            response_data  <= ack_rdata;
            responses      <= responses + 1;
            link_state     <= LINK_IDLE;
          end
        end
      endcase
      if (apb_core_reset) begin
        req_toggle <= 1'b0;
      end
    end
  end

  function automatic string register_name(input logic [15:0] address);
    case (address)
      ADDR_CONTROL:      return "CONTROL";
      ADDR_BIN_SHIFT:    return "BIN_SHIFT";
      ADDR_RECORD_DROPS: return "RECORD_DROPS";
      default:           return $sformatf("0x%03h", address);
    endcase
  endfunction

  task automatic core_access(input logic [15:0] address, input bit write, input logic [31:0] data,
                             input expect_t expected, output bit error, output logic [31:0] read_data);
    string access;
    @(negedge apb_clk);
    command_address = address;
    command_write   = write;
    command_data    = data;
    command_expect  = expected;
    commands_issued++;
    wait (responses == commands_issued);
    error     = response_error;
    read_data = response_data;
    access    = write ? string'("write") : string'("read");
    if (expected == EXPECT_OK && error) begin
      fail($sformatf("%s of %s ended with PSLVERR (%s)", access, register_name(address), phase));
    end
    if (expected == EXPECT_ERROR && !error) begin
      fail($sformatf("%s of %s ended without PSLVERR while the core initializes (%s)", access,
                     register_name(address), phase));
    end
  endtask

  // STIMULUS
  bit          traffic_on;
  int          traffic_percent;
  int          duplicate_percent;
  ready_mode_t ready_mode;
  bit          forced_armed;        // one duplicate at a set distance from a request toggle
  int          forced_request;
  int          forced_offset;
  bit          first_cycle_armed;   // one duplicate in the first cycle out of core reset
  int          serial;
  int          offer_serial;        // -1 when nothing is offered

  task automatic drive_cycle();
    bit       offer;
    bit [1:0] flags;

    offer = 1'b0;
    flags = 2'b00;
    if (forced_armed && requests_sent == forced_request && cycle >= request_cycle + forced_offset) begin
      forced_armed = 1'b0;
      offer        = 1'b1;
      flags        = 2'b11;
    end else if (first_cycle_armed && core_rst_n === 1'b1) begin
      first_cycle_armed = 1'b0;
      offer             = 1'b1;
      flags             = 2'b11;
    end else if (traffic_on && random_below(100) < traffic_percent) begin
      offer = 1'b1;
      flags = (random_below(100) < duplicate_percent) ? 2'b11 : 2'(random_below(3));
    end

    if (offer) begin
      serial++;
      offer_serial = serial;
      record_valid = 1'b1;
      record_data  = {4'(random_word()), 2'(random_word()), flags, serial[23:0], random_word()};
    end else begin
      offer_serial = -1;
      record_valid = 1'b0;
      record_data  = {random_word(), random_word()};
    end

    case (ready_mode)
      READY_HIGH:   rec_ready = 1'b1;
      READY_RANDOM: rec_ready = random_word() % 2 == 0;
      default:      rec_ready = 1'b0;
    endcase
  endtask

  // MODEL
  logic [63:0] offer_data    [int];
  longint      offer_cycle   [int];
  outcome_t    offer_outcome [int];
  int          fifo_model [$];          // serials held, oldest first
  logic [31:0] bin_shift_model;
  longint      drops_counted;
  longint      drops_uncertain;        // in the last cycles of the sweep, which may count
  bit          init_window;            // the sweep clears drops up to its end
  bit          busy_seen;
  int          busy_low_cycles;
  bit          in_reset;
  int          requests_decoded;
  change_t     changes [$];           // BIN_SHIFT writes taken
  longint      releases [$];          // first cycle of each release from core reset
  longint      clear_decodes [$];
  bit          holding;
  logic [63:0] held_data;
  bit          valid_mismatch;         // a mismatch that lasts is reported once
  bit          field_mismatch;

  function automatic bit field_model();
    return bin_shift_model[FIELD_BIT];
  endfunction

  function automatic string cycles_text(input longint count);
    return count == 1 ? "1 cycle" : $sformatf("%0d cycles", count);
  endfunction

  function automatic string ordinal(input longint number);
    if (number % 100 >= 11 && number % 100 <= 13) begin
      return $sformatf("%0dth", number);
    end
    case (number % 10)
      1:       return $sformatf("%0dst", number);
      2:       return $sformatf("%0dnd", number);
      3:       return $sformatf("%0drd", number);
      default: return $sformatf("%0dth", number);
    endcase
  endfunction

  // cycle context for messages
  function automatic string cycle_context(input longint at);
    int     nearest;
    longint distance;
    longint best;
    string  side;

    nearest = -1;
    best    = NEAR + 1;
    foreach (changes[i]) begin
      distance = at - changes[i].cycle;
      if (distance >= -NEAR && distance <= NEAR && (distance < 0 ? -distance : distance) < best) begin
        nearest = i;
        best    = distance < 0 ? -distance : distance;
      end
    end
    if (nearest >= 0) begin
      distance = at - changes[nearest].cycle;
      if (distance == 0) begin
        return $sformatf("in the decode cycle of a BIN_SHIFT write %0d->%0d", changes[nearest].old_value,
                         changes[nearest].new_value);
      end
      side = distance < 0 ? string'("before") : string'("after");
      return $sformatf("%s %s the decode cycle of a BIN_SHIFT write %0d->%0d", cycles_text(best), side,
                       changes[nearest].old_value, changes[nearest].new_value);
    end
    for (int i = releases.size() - 1; i >= 0; i--) begin
      distance = at - releases[i];
      if (distance == 0) begin
        return "in the first cycle after the core left reset";
      end
      if (distance > 0 && distance < 64) begin
        return $sformatf("in the %s cycle after the core left reset", ordinal(distance + 1));
      end
    end
    return $sformatf("in cycle %0d", at);
  endfunction

  function automatic string record_name(input int number);
    logic [63:0] data;
    data = offer_data[number];
    if (data[57] && data[56]) begin
      return $sformatf("duplicate %h offered %s", data, cycle_context(offer_cycle[number]));
    end
    return $sformatf("record %h with bits 57:56 = %b offered %s", data, data[57:56], cycle_context(offer_cycle[number]));
  endfunction

  // COVERAGE
  int offset_seen      [2][2*NEAR+1];   // duplicates by write direction and offset from the decode
  int offset_full_seen [2][2*NEAR+1];   // the same at a full FIFO
  int passed_field_set [3];             // other records accepted with the field set, by bits 57:56
  int dropped_field_set;                // other records dropped at a full FIFO with the field set
  int duplicate_drops;                  // duplicates dropped at a full FIFO with the field clear
  int gated_at_full;
  int drops_while_leaving;              // full at the start of a cycle in which one leaves
  int first_cycle_duplicates;
  int offers_in_reset;
  int clear_duplicates [2];             // duplicates near a clear, by field value
  int refused_writes;
  int delivered;
  int gated;
  int dropped;
  int decodes;

  typedef struct {
    longint cycle;
    bit     full;
  } recent_t;

  recent_t recent_duplicates [$];

  function automatic void cover_offset(input change_t change, input longint at, input bit full);
    int index;
    int direction;
    if (change.old_value == change.new_value) begin
      return;
    end
    index     = int'(at - change.cycle) + NEAR;
    direction = change.old_value ? 1 : 0;
    if (index >= 0 && index <= 2 * NEAR) begin
      offset_seen[direction][index]++;
      if (full) begin
        offset_full_seen[direction][index]++;
      end
    end
  endfunction

  // DELIVERY
  task automatic deliver(input logic [63:0] data);
    int number;
    int position;

    number = int'(data[55:32]);
    if (!offer_data.exists(number) || offer_data[number] !== data) begin
      fail($sformatf("record %h left the FIFO but was never offered", data));
      return;
    end

    position = -1;
    foreach (fifo_model[i]) begin
      if (position < 0 && fifo_model[i] == number) begin
        position = i;
      end
    end

    if (position < 0) begin
      case (offer_outcome[number])
        OUTCOME_GATED:
          fail($sformatf("%s gave a record, but the field was 1 (no record)", record_name(number)));
        OUTCOME_DROPPED:
          fail($sformatf("%s met a full FIFO but left it", record_name(number)));
        OUTCOME_IN_RESET:
          fail($sformatf("%s while the core was in reset left the FIFO", record_name(number)));
        OUTCOME_LOST:
          fail($sformatf("%s was in the FIFO at core reset and left it after", record_name(number)));
        OUTCOME_SKIPPED:
          fail($sformatf("%s left the FIFO out of order", record_name(number)));
        default:
          fail($sformatf("%s left the FIFO twice", record_name(number)));
      endcase
      return;
    end

    for (int i = 0; i < position; i++) begin
      int missing;
      missing = fifo_model.pop_front();
      offer_outcome[missing] = OUTCOME_SKIPPED;
      if (offer_data[missing][57] && offer_data[missing][56]) begin
        fail($sformatf("%s gave no record in order, but the field was 0", record_name(missing)));
      end else begin
        fail($sformatf("%s gave no record in order", record_name(missing)));
      end
    end
    void'(fifo_model.pop_front());
    offer_outcome[number] = OUTCOME_DELIVERED;
    delivered++;
  endtask

  // CYCLE CHECK
  // Runs three quarters into each core cycle, after the inputs of the cycle
  // were driven at the falling edge, and takes the cycle's effects in the
  // order the FIFO takes them at the next rising edge.
  task automatic check_cycle();
    bit          running;
    bit          bin_shift_taken;
    logic [31:0] bin_shift_next;
    int          occupancy;
    bit          expected_drop;
    bit          duplicate;
    bit [1:0]    flags;

    running       = core_rst_n === 1'b1;
    expected_drop = 1'b0;

    if (offer_serial >= 0) begin
      offer_data[offer_serial]  = record_data;
      offer_cycle[offer_serial] = cycle;
    end

    // core in reset
    if (!running) begin
      if (cycle > 2 && rec_valid !== 1'b0) begin
        fail($sformatf("rec_valid is %b while the core is in reset", rec_valid));
      end
      if (cycle > 2 && cnt_record_drop !== 1'b0) begin
        fail("a record drop is counted while the core is in reset");
      end
      if (offer_serial >= 0) begin
        offer_outcome[offer_serial] = OUTCOME_IN_RESET;
        offers_in_reset++;
      end
      foreach (fifo_model[i]) begin
        offer_outcome[fifo_model[i]] = OUTCOME_LOST;
      end
      fifo_model.delete();
      recent_duplicates.delete();
      bin_shift_model  = '0;
      drops_counted    = 0;
      drops_uncertain  = 0;
      init_window      = 1'b1;
      busy_seen        = 1'b0;
      busy_low_cycles  = 0;
      requests_decoded = requests_sent;
      holding          = 1'b0;
      valid_mismatch   = 1'b0;
      field_mismatch   = 1'b0;
      in_reset         = 1'b1;
      return;
    end
    if (in_reset) begin
      in_reset = 1'b0;
      releases.push_back(cycle);
    end

    // decode cycle of a request
    // It shows at no port, so it is read from the register block's state.
    bin_shift_taken = 1'b0;
    if (u_regs.op_state == u_regs.OP_DECODE) begin
      decodes++;
      if (requests_decoded == requests_sent) begin
        fail("a decode cycle with no request open");
      end
      requests_decoded = requests_sent;
      if (ack_toggle === req_toggle) begin
        fail("the request is acknowledged before its decode cycle");
      end
      if (command_write && command_address == ADDR_BIN_SHIFT && command_expect != EXPECT_ERROR) begin
        change_t change;
        change.cycle     = cycle;
        change.old_value = field_model();
        change.new_value = command_data[FIELD_BIT];
        changes.push_back(change);
        foreach (recent_duplicates[i]) begin
          cover_offset(change, recent_duplicates[i].cycle, recent_duplicates[i].full);
        end
        bin_shift_taken = 1'b1;
        bin_shift_next  = command_data & BIN_SHIFT_FIELDS;
      end
      if (command_write && command_address == ADDR_CONTROL && command_data[1:0] != 2'b00 &&
          command_expect != EXPECT_ERROR) begin
        clear_decodes.push_back(cycle);
        drops_counted   = 0;
        drops_uncertain = 0;
        init_window     = 1'b1;
        busy_seen       = 1'b0;
        busy_low_cycles = 0;
      end
    end

    // BIN_SHIFT outputs
    if (duplicate_records_off !== field_model() || latency_shift !== bin_shift_model[4:0] ||
        jitter_shift !== bin_shift_model[12:8]) begin
      if (!field_mismatch) begin
        fail($sformatf("DUPLICATE_RECORDS_OFF is %b %s, expected %b (shifts %0d and %0d, expected %0d and %0d)",
                       duplicate_records_off, cycle_context(cycle), field_model(), latency_shift, jitter_shift,
                       bin_shift_model[4:0], bin_shift_model[12:8]));
      end
      field_mismatch = 1'b1;
    end else begin
      field_mismatch = 1'b0;
    end

    // output side
    occupancy = fifo_model.size();
    if (rec_valid !== (occupancy != 0)) begin
      if (!valid_mismatch) begin
        fail($sformatf("rec_valid is %b while the FIFO holds %0d records", rec_valid, occupancy));
      end
      valid_mismatch = 1'b1;
    end else begin
      valid_mismatch = 1'b0;
    end
    if (holding && (rec_valid !== 1'b1 || rec_data !== held_data)) begin
      fail($sformatf("rec_data moved from %h to %h with rec_ready low", held_data, rec_data));
    end
    holding   = rec_valid === 1'b1 && rec_ready === 1'b0;
    held_data = rec_data;
    if (rec_valid === 1'b1 && rec_ready === 1'b1) begin
      deliver(rec_data);
    end

    // input side
    if (offer_serial >= 0) begin
      flags     = record_data[57:56];
      duplicate = flags == 2'b11;
      if (duplicate && field_model()) begin
        offer_outcome[offer_serial] = OUTCOME_GATED;
        gated++;
        if (occupancy == FIFO_DEPTH) begin
          gated_at_full++;
        end
      end else if (occupancy == FIFO_DEPTH) begin
        offer_outcome[offer_serial] = OUTCOME_DROPPED;
        expected_drop = 1'b1;
        dropped++;
        if (rec_valid === 1'b1 && rec_ready === 1'b1) begin
          drops_while_leaving++;
        end
        if (!init_window) begin
          drops_counted++;
        end else if (busy_seen && init_busy === 1'b0) begin
          drops_uncertain++;
        end
        if (duplicate) begin
          duplicate_drops++;
        end else if (field_model()) begin
          dropped_field_set++;
        end
      end else begin
        offer_outcome[offer_serial] = OUTCOME_QUEUED;
        fifo_model.push_back(offer_serial);
        if (!duplicate && field_model()) begin
          passed_field_set[flags]++;
        end
      end

      if (duplicate) begin
        recent_t entry;
        entry.cycle = cycle;
        entry.full  = occupancy == FIFO_DEPTH;
        recent_duplicates.push_back(entry);
        if (changes.size() != 0) begin
          cover_offset(changes[changes.size() - 1], cycle, entry.full);
        end
        if (releases.size() != 0 && releases[releases.size() - 1] == cycle) begin
          first_cycle_duplicates++;
        end
        if (clear_decodes.size() != 0 && cycle - clear_decodes[clear_decodes.size() - 1] <= 600) begin
          clear_duplicates[field_model()]++;
        end
      end
    end
    while (recent_duplicates.size() != 0 && recent_duplicates[0].cycle < cycle - NEAR) begin
      void'(recent_duplicates.pop_front());
    end

    if (cnt_record_drop !== expected_drop) begin
      if (offer_serial >= 0) begin
        fail($sformatf("cnt_drop is %b for the %s at a FIFO holding %0d, expected %b", cnt_record_drop,
                       record_name(offer_serial), occupancy, expected_drop));
      end else begin
        fail($sformatf("cnt_drop is %b with no record offered", cnt_record_drop));
      end
    end

    // initialization window
    if (init_busy === 1'b1) begin
      busy_seen       = 1'b1;
      busy_low_cycles = 0;
    end else if (init_window && busy_seen) begin
      busy_low_cycles++;
      if (busy_low_cycles >= 4) begin
        init_window = 1'b0;
      end
    end

    if (bin_shift_taken) begin
      bin_shift_model = bin_shift_next;
    end
  endtask

  initial begin : core_side
    forever begin
      @(negedge core_clk);
      cycle++;
      drive_cycle();
      #(core_period / 4.0);
      check_cycle();
    end
  end

  // SEQUENCE TASKS
  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input expect_t expected);
    bit          error;
    logic [31:0] unused;
    core_access(address, 1'b1, data, expected, error, unused);
    if (error && expected == EXPECT_ERROR) begin
      refused_writes++;
    end
  endtask

  task automatic check_bin_shift();
    bit          error;
    logic [31:0] value;
    core_access(ADDR_BIN_SHIFT, 1'b0, '0, EXPECT_OK, error, value);
    if (!error && value !== bin_shift_model) begin
      fail($sformatf("BIN_SHIFT reads %h, expected %h (%s)", value, bin_shift_model, phase));
    end
  endtask

  // Traffic stops first, so that the count is settled when the read is decoded.
  task automatic check_record_drops();
    bit          error;
    bit          traffic_before;
    logic [31:0] value;
    traffic_before = traffic_on;
    traffic_on     = 1'b0;
    core_cycles(6);
    core_access(ADDR_RECORD_DROPS, 1'b0, '0, EXPECT_OK, error, value);
    if (!error && (value < 32'(drops_counted) || value > 32'(drops_counted + drops_uncertain))) begin
      if (drops_uncertain == 0) begin
        fail($sformatf("RECORD_DROPS reads %0d, expected %0d (%s)", value, drops_counted, phase));
      end else begin
        fail($sformatf("RECORD_DROPS reads %0d, expected %0d to %0d (%s)", value, drops_counted,
                       drops_counted + drops_uncertain, phase));
      end
    end
    traffic_on = traffic_before;
  endtask

  // Records that the model still holds once the FIFO has emptied are reported
  // here and forgotten, so that one miss does not shift every later trial.
  task automatic drain_fifo();
    traffic_on = 1'b0;
    ready_mode = READY_HIGH;
    for (int i = 0; i < 3 * FIFO_DEPTH && (fifo_model.size() != 0 || rec_valid === 1'b1); i++) begin
      core_cycles(1);
    end
    core_cycles(2);
    while (fifo_model.size() != 0) begin
      int missing;
      missing = fifo_model.pop_front();
      offer_outcome[missing] = OUTCOME_SKIPPED;
      fail($sformatf("%s never left the FIFO", record_name(missing)));
    end
  endtask

  // fill with other records
  task automatic fill_fifo(input int count);
    ready_mode        = READY_LOW;
    traffic_on        = 1'b1;
    traffic_percent   = 100;
    duplicate_percent = 0;
    for (int i = 0; i < 4 * FIFO_DEPTH && fifo_model.size() < count; i++) begin
      core_cycles(1);
    end
    traffic_on = 1'b0;
    core_cycles(1);
  endtask

  task automatic wait_initialized();
    core_cycles(4);
    for (int i = 0; i < 4 * SWEEP_CYCLES && init_window; i++) begin
      core_cycles(1);
    end
    if (init_window) begin
      fail($sformatf("initialization did not end (%s)", phase));
    end
    core_cycles(4);
  endtask

  function automatic logic [31:0] bin_shift_value(input bit field);
    logic [31:0] value;
    value            = random_word();
    value[FIELD_BIT] = field;
    return value;
  endfunction

  // Drives rst_n low early in a core cycle, before the cycle's inputs, so
  // that the cycle check sees the reset the FIFO saw.
  task automatic assert_core_reset();
    @(posedge core_clk);
    #(0.1 + core_period * 0.4 * real'(random_below(1000)) / 1000.0);
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    first_cycle_armed = 1'b1;
    #(RESET_LOW_NS + real'(random_below(300_000)) / 1000.0);
    rst_n = 1'b1;
  endtask

  // PHASES
  // reset at start
  task automatic phase_start();
    phase             = "start";
    ready_mode        = READY_RANDOM;
    traffic_on        = 1'b1;
    traffic_percent   = 50;
    duplicate_percent = 50;
    #1;
    rst_n         = 1'b0;
    apb_rst_n_pin = 1'b0;
    #(RESET_LOW_NS + real'(random_below(100_000)) / 1000.0);
    apb_rst_n_pin = 1'b1;
    #(real'(random_below(40_000)) / 1000.0);
    first_cycle_armed = 1'b1;
    rst_n             = 1'b1;
    repeat (3) begin
      write_register(ADDR_BIN_SHIFT, bin_shift_value(1'b1), EXPECT_ERROR);
    end
    wait_initialized();
    drain_fifo();
    check_bin_shift();
    check_record_drops();
  endtask

  // write against a swept duplicate
  task automatic sweep_trial(input int index);
    bit          new_value;
    ready_mode_t mode;

    phase     = "sweep";
    new_value = (index % 8 == 7) ? field_model() : !field_model();
    case ((index / 2) % 3)
      0:       mode = READY_HIGH;
      1:       mode = READY_RANDOM;
      default: mode = READY_LOW;
    endcase
    if (mode == READY_LOW) begin
      fill_fifo(FIFO_DEPTH);
    end

    ready_mode        = mode;
    traffic_on        = 1'b1;
    traffic_percent   = 40 + random_below(61);
    duplicate_percent = 20 + random_below(51);
    forced_request    = requests_sent + 1;
    forced_offset     = (index / 2) % FORCED_OFFSETS;
    forced_armed      = 1'b1;
    write_register(ADDR_BIN_SHIFT, bin_shift_value(new_value), EXPECT_OK);
    core_cycles(NEAR + 2);
    forced_armed = 1'b0;
    traffic_on   = 1'b0;

    if (index % 4 == 3) begin
      check_bin_shift();
      check_record_drops();
    end
    drain_fifo();
    ready_mode = READY_RANDOM;
    repeat (random_below(4)) @(negedge apb_clk);
  endtask

  // core reset across a write
  task automatic reset_trial(input int index);
    bit with_write;
    int sent_before;

    phase = "core reset";
    write_register(ADDR_BIN_SHIFT, bin_shift_value(index % 8 != 5), EXPECT_OK);
    ready_mode        = READY_RANDOM;
    traffic_on        = 1'b1;
    traffic_percent   = 70;
    duplicate_percent = 50;
    with_write        = index < WRITE_RESETS;
    sent_before       = requests_sent;

    fork
      begin
        if (with_write) begin
          write_register(ADDR_BIN_SHIFT, bin_shift_value(random_word() % 2 == 0), EXPECT_EITHER);
        end
      end
      begin
        if (with_write) begin
          wait (requests_sent == sent_before + 1);
          wait (cycle >= request_cycle + index);
        end else begin
          core_cycles(5 + random_below(20));
        end
        assert_core_reset();
      end
    join

    release_core_reset();
    write_register(ADDR_BIN_SHIFT, bin_shift_value(1'b1), EXPECT_ERROR);
    write_register(ADDR_BIN_SHIFT, bin_shift_value(1'b1), EXPECT_ERROR);
    wait_initialized();
    check_bin_shift();
    check_record_drops();
    drain_fifo();
  endtask

  // host clear under traffic
  task automatic clear_trial(input int index);
    bit field;

    phase = "clear";
    field = index % 2 == 0;
    write_register(ADDR_BIN_SHIFT, bin_shift_value(field), EXPECT_OK);
    fill_fifo(2 + random_below(FIFO_DEPTH - 1));

    ready_mode        = READY_RANDOM;
    traffic_on        = 1'b1;
    traffic_percent   = 50;
    duplicate_percent = 50;
    write_register(ADDR_CONTROL, 32'h0000_0001, EXPECT_OK);
    core_cycles(40 + random_below(60));
    write_register(ADDR_BIN_SHIFT, bin_shift_value(!field), EXPECT_ERROR);
    write_register(ADDR_BIN_SHIFT, bin_shift_value(!field), EXPECT_ERROR);
    wait_initialized();
    check_bin_shift();
    check_record_drops();
    drain_fifo();
  endtask

  // APB reset alone
  task automatic apb_reset_trial(input int index);
    phase = "APB reset";
    write_register(ADDR_BIN_SHIFT, bin_shift_value(index % 2 == 0), EXPECT_OK);
    ready_mode        = READY_RANDOM;
    traffic_on        = 1'b1;
    traffic_percent   = 60;
    duplicate_percent = 50;
    core_cycles(4 + random_below(20));

    @(posedge apb_clk);
    #(real'(random_below(18_000)) / 1000.0);
    apb_rst_n_pin = 1'b0;
    repeat (APB_RESET_CYCLES + random_below(4)) @(posedge apb_clk);
    #(real'(random_below(18_000)) / 1000.0);
    apb_rst_n_pin = 1'b1;

    check_bin_shift();
    write_register(ADDR_BIN_SHIFT, bin_shift_value(index % 2 != 0), EXPECT_OK);
    core_cycles(NEAR + 2);
    check_bin_shift();
    check_record_drops();
    drain_fifo();
  endtask

  // CLOSING CHECKS
  task automatic check_coverage();
    string direction [2];
    direction[0] = "0->1";
    direction[1] = "1->0";
    for (int d = 0; d < 2; d++) begin
      for (int k = -COVERED; k <= COVERED; k++) begin
        if (offset_seen[d][k+NEAR] == 0) begin
          fail($sformatf("coverage: no duplicate offered %0d cycles from the decode cycle of a BIN_SHIFT write %s", k,
                         direction[d]));
        end
      end
      for (int k = 0; k <= 1; k++) begin
        if (offset_full_seen[d][k+NEAR] == 0) begin
          fail($sformatf("coverage: no duplicate at a full FIFO %0d cycles from the decode cycle of a write %s", k,
                         direction[d]));
        end
      end
    end
    for (int f = 0; f < 3; f++) begin
      if (passed_field_set[f] == 0) begin
        fail($sformatf("coverage: no record with bits 57:56 = %b passed with the field set", 2'(f)));
      end
    end
    if (dropped_field_set == 0) fail("coverage: no other record dropped at a full FIFO with the field set");
    if (duplicate_drops == 0) fail("coverage: no duplicate dropped at a full FIFO with the field clear");
    if (gated_at_full == 0) fail("coverage: no duplicate kept out at a full FIFO");
    if (drops_while_leaving == 0) fail("coverage: no drop at a full FIFO in a cycle in which a record leaves");
    if (first_cycle_duplicates < releases.size()) begin
      fail($sformatf("coverage: %0d of %0d releases from core reset met a duplicate in their first cycle",
                     first_cycle_duplicates, releases.size()));
    end
    if (offers_in_reset == 0) fail("coverage: no record offered while the core was in reset");
    if (clear_duplicates[0] == 0 || clear_duplicates[1] == 0) begin
      fail($sformatf("coverage: duplicates during a clear %0d with the field clear, %0d with it set",
                     clear_duplicates[0], clear_duplicates[1]));
    end
  endtask

  task automatic finish_test();
    string offsets;

    phase = "end";
    drain_fifo();
    check_record_drops();
    check_coverage();

    offsets = "";
    for (int k = -COVERED; k <= COVERED; k++) begin
      offsets = {offsets, $sformatf(" %0d:%0d/%0d", k, offset_seen[0][k+NEAR], offset_seen[1][k+NEAR])};
    end
    $display("record_tb %s: %0d offers, %0d records delivered, %0d kept out by the field, %0d dropped at a full FIFO",
             mode_name, serial, delivered, gated, dropped);
    $display("record_tb %s: %0d decodes, %0d BIN_SHIFT writes taken, %0d writes refused, %0d core resets, %0d clears",
             mode_name, decodes, changes.size(), refused_writes, releases.size(), clear_decodes.size());
    $display("record_tb %s: duplicates by offset from the decode (0->1/1->0):%s", mode_name, offsets);
    if (errors == 0) begin
      $display("PASS record_tb mode=%s seed=%0d", mode_name, seed);
      $finish;
    end else begin
      $display("FAIL record_tb mode=%s seed=%0d: %0d errors", mode_name, seed, errors);
      $fatal(1, "record_tb failed");
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("mode=%s", mode_name)) begin
      mode_name = "g";
    end
    if (!$value$plusargs("trials=%d", sweep_trials)) begin
      sweep_trials = 8 * FORCED_OFFSETS;
    end
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0) begin
      random_state = 1;
    end

    if (mode_name == "x") begin
      core_period = 12.8;
    end else if (mode_name == "g") begin
      core_period = 8.0;
    end else begin
      $fatal(1, "record_tb: +mode=%s is neither g nor x", mode_name);
    end
    // apb_clk is 50 MHz, a few ppm off, so that its phase drifts against core_clk
    apb_period = 20.0 + 0.002 * real'(1 + seed % 5);
    core_phase = real'(random_below(8000)) / 1000.0 + 0.5;
    apb_phase  = real'(random_below(20_000)) / 1000.0 + 0.5;
    clocks_set = 1'b1;
    $display("record_tb: mode %s, core period %0.1f ns, apb period %0.3f ns, seed %0d", mode_name, core_period,
             apb_period, seed);

    $timeformat(-9, 1, " ns", 0);
    errors          = 0;
    cycle           = 0;
    offer_serial    = -1;
    in_reset        = 1'b1;
    init_window     = 1'b1;
    bin_shift_model = '0;

    phase_start();
    for (int i = 0; i < sweep_trials / 2; i++) begin
      sweep_trial(i);
    end
    for (int i = 0; i < 6; i++) begin
      clear_trial(i);
    end
    for (int i = sweep_trials / 2; i < 3 * sweep_trials / 4; i++) begin
      sweep_trial(i);
    end
    for (int i = 0; i < WRITE_RESETS + 2; i++) begin
      reset_trial(i);
    end
    for (int i = 0; i < 4; i++) begin
      apb_reset_trial(i);
    end
    for (int i = 3 * sweep_trials / 4; i < sweep_trials; i++) begin
      sweep_trial(i);
    end
    finish_test();
  end

  // CLOCKS
  initial begin
    wait (clocks_set);
    #(core_phase);
    forever #(core_period / 2.0) core_clk = !core_clk;
  end

  initial begin
    wait (clocks_set);
    #(apb_phase);
    forever #(apb_period / 2.0) apb_clk = !apb_clk;
  end

  // watchdog
  initial begin
    #5ms;
    $display("FAIL record_tb mode=%s seed=%0d: watchdog at core cycle %0d (%s)", mode_name, seed, cycle, phase);
    $fatal(1, "record_tb watchdog");
  end

endmodule
