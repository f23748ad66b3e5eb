// Test of one pending bank: the aging sweep in set order and the masking around an aged entry.
module pending_bank_tb;

  import dlm_pkg::*;

  localparam int SETS         = 512;
  localparam int GROUP        = 12;          // consecutive old sets
  localparam int LATE_SETS    = 4;           // old sets whose slots pass with aging off
  localparam int MATCH_OFFSET = 100;         // sets after the group's first
  localparam int EVICT_OFFSET = 150;
  localparam int LATE_OFFSET  = 200;         // first late set, paused alone
  localparam int RUN_OFFSET   = 300;         // other late sets, paused together
  localparam longint PASS_CYCLES = 3 * SETS;  // shortest sweep pass
  localparam int FRAME_LIMIT  = 12 * SETS;
  localparam int ERROR_PRINTS = 20;

  typedef enum int {
    STAGE_FILL,    // aging off, old entries written
    STAGE_EQUAL,   // every old entry's age equal to the timeout
    STAGE_AGED,    // time one step later, the group aged
    STAGE_PAUSED,  // aging off over the late sets' slots
    STAGE_LATE,    // late sets aged
    STAGE_FINAL,   // aging off, every chosen set looked up
    STAGE_DONE
  } stage_t;

  typedef enum int {
    EVENT_NONE,
    EVENT_LOOKUP,
    EVENT_INSERT
  } event_kind_t;

  typedef enum int {
    PROBE_NONE,
    PROBE_LOOKUP,
    PROBE_INSERT
  } probe_t;

  typedef struct {
    event_kind_t      kind;
    logic [SET_W-1:0] set;
    entry_t           entry;
    bit               expect_valid;
    bit               expect_match;
    entry_t           expect_entry;
  } event_t;

  typedef struct {
    logic [SET_W-1:0] set;
    entry_t           entry;
  } write_t;

  typedef struct {
    longint              cycle;
    logic [STREAM_W-1:0] stream;
    stage_t              stage;
  } loss_t;

  // ---------------------------------------------------------------
  // DEVICE UNDER TEST
  // ---------------------------------------------------------------
  logic                clk          = 1'b0;
  logic                rst_n        = 1'b0;
  logic [1:0]          frame_phase;
  logic                init_start   = 1'b0;
  logic                init_active  = 1'b0;
  logic                sweep_run    = 1'b0;
  logic                read_enable  = 1'b0;
  logic [SET_W-1:0]    read_set     = '0;
  logic                event_active = 1'b0;
  logic [SET_W-1:0]    event_set    = '0;
  logic [STREAM_W-1:0] event_stream = '0;
  logic [TAG_W-1:0]    event_tag    = '0;
  logic [TS_W-1:0]     event_ts     = '0;
  logic                write_valid  = 1'b0;
  logic                write_enable = 1'b0;
  logic [COARSE_W-1:0] coarse_time  = '0;
  logic [24:0]         age_timeout  = '0;
  logic                aging_on;
  logic                way_valid;
  logic                way_match;
  logic [STREAM_W-1:0] way_stream;
  logic [TS_W-1:0]     way_ts;
  logic                aged;
  logic                loss_valid;
  logic [STREAM_W-1:0] loss_stream;
  logic [SET_W-1:0]    sweep_set;

  assign aging_on = age_timeout != '0;

  dlm_pending_bank dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .frame_phase (frame_phase),
    .init_start  (init_start),
    .init_active (init_active),
    .sweep_run   (sweep_run),
    .read_enable (read_enable),
    .read_set    (read_set),
    .event_active(event_active),
    .event_set   (event_set),
    .event_stream(event_stream),
    .event_tag   (event_tag),
    .event_ts    (event_ts),
    .write_valid (write_valid),
    .write_enable(write_enable),
    .coarse_time (coarse_time),
    .age_timeout (age_timeout),
    .aging_on    (aging_on),
    .way_valid   (way_valid),
    .way_match   (way_match),
    .way_stream  (way_stream),
    .way_ts      (way_ts),
    .aged        (aged),
    .loss_valid  (loss_valid),
    .loss_stream (loss_stream),
    .sweep_set   (sweep_set)
  );

  // 125 MHz core clock
  always #4 clk = ~clk;

  // frames of three cycles, as the arbiter counts them
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_phase <= 2'd0;
    end else if (frame_phase == 2'd2) begin
      frame_phase <= 2'd0;
    end else begin
      frame_phase <= frame_phase + 2'd1;
    end
  end

  longint cycle;

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // ---------------------------------------------------------------
  // MODEL
  // ---------------------------------------------------------------
  entry_t           memory [SETS];
  logic [SET_W-1:0] position;         // set of the sweep's next slot
  bit               slot_done;        // the last sweep slot read or passed a set
  bit               slot_read;        // it read the set
  entry_t           slot_entry;
  bit               slot_written;     // the event of the read's frame wrote the set
  bit               invalidate_due;   // this frame's slot writes an invalidate
  entry_t           aged_entry;
  int               steps;

  // expected outputs of the current cycle
  bit                  expect_aged;
  logic [SET_W-1:0]    decision_set;
  bit                  expect_loss;
  logic [STREAM_W-1:0] expect_loss_stream;
  logic [SET_W-1:0]    slot_set;
  bit                  expect_enable;
  bit                  expect_write;
  event_t              frame_event;

  // ---------------------------------------------------------------
  // TEST PLAN
  // ---------------------------------------------------------------
  int unsigned         seed;
  int unsigned         rng;
  int unsigned         errors;
  stage_t              stage;
  int                  stage_steps;
  int                  frames;
  int                  final_idle;
  logic [24:0]         timeout;
  logic [COARSE_W-1:0] old_coarse;
  logic [SET_W-1:0]    base;
  int                  distance;       // sets between the sweep and the group at the time step
  longint              advance_cycle;
  logic [STREAM_W-1:0] streams [16];

  logic [SET_W-1:0]    group_set [GROUP];
  entry_t              group_entry [GROUP];
  probe_t              group_probe [GROUP];
  bit                  group_early [GROUP];
  logic [SET_W-1:0]    match_set;      // matched in the frame of its sweep read
  entry_t              match_entry;
  logic [SET_W-1:0]    evict_set;      // replaced in the frame of its sweep read
  entry_t              evict_old;
  entry_t              evict_new;
  bit                  evict_done;
  logic [SET_W-1:0]    late_set [LATE_SETS];
  entry_t              late_entry [LATE_SETS];
  bit                  late_passed [LATE_SETS];
  bit                  late_written [LATE_SETS];

  write_t              fill_queue [$];
  logic [SET_W-1:0]    final_queue [$];
  loss_t               losses [$];

  // coverage of the rules
  int                  masked_lookups;
  int                  masked_inserts;
  int                  early_lookups;
  int                  read_frame_matches;
  int                  paused_slots;
  int                  paused_lookups;

  // ---------------------------------------------------------------
  // HELPERS
  // ---------------------------------------------------------------
  function automatic int unsigned draw(input int unsigned range);
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng % range;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // summary failures are always printed
  task automatic fail_summary(input string message);
    errors++;
    $display("ERROR %s", message);
  endtask

  function automatic string stage_name(input stage_t value);
    case (value)
      STAGE_FILL: return "fill";
      STAGE_EQUAL: return "equal age";
      STAGE_AGED: return "aged group";
      STAGE_PAUSED: return "paused aging";
      STAGE_LATE: return "late sets";
      STAGE_FINAL: return "final lookups";
      default: return "done";
    endcase
  endfunction

  function automatic entry_t make_entry(input logic [STREAM_W-1:0] stream, input logic [COARSE_W-1:0] coarse);
    entry_t entry;
    entry.valid = 1'b1;
    entry.stream = stream;
    entry.tag = TAG_W'(draw(1 << TAG_W));
    entry.ts = {coarse, 12'(draw(4096))};
    return entry;
  endfunction

  function automatic entry_t fresh_entry();
    return make_entry(streams[GROUP + draw(16 - GROUP)], coarse_time);
  endfunction

  // aged by the specification: (coarse_now - ts[37:12]) mod 2^26 > AGE_TIMEOUT
  function automatic bit is_old(input entry_t entry);
    logic [COARSE_W-1:0] age;
    age = coarse_time - entry.ts[TS_W-1 -: COARSE_W];
    return age_timeout != '0 && age > COARSE_W'(age_timeout);
  endfunction

  function automatic int group_index(input logic [SET_W-1:0] set);
    for (int i = 0; i < GROUP; i++) begin
      if (group_set[i] == set) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int late_index(input logic [SET_W-1:0] set);
    for (int i = 0; i < LATE_SETS; i++) begin
      if (late_set[i] == set) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit chosen_set(input logic [SET_W-1:0] set);
    return group_index(set) >= 0 || late_index(set) >= 0 || set == match_set || set == evict_set;
  endfunction

  // set of the next frame's sweep slot, for the current settings
  function automatic logic [SET_W-1:0] next_slot_set();
    if (slot_read && slot_entry.valid && !slot_written && is_old(slot_entry)) begin
      return position;
    end
    if (slot_done) begin
      return position + 1'b1;
    end
    return position;
  endfunction

  // aging off: the first late set's slot alone, and two slots either side of the others
  function automatic bit paused_slot(input logic [SET_W-1:0] set);
    logic [SET_W-1:0] offset;
    offset = set - base;
    return offset == SET_W'(LATE_OFFSET) || (offset >= SET_W'(RUN_OFFSET - 2) && offset <= SET_W'(RUN_OFFSET + LATE_SETS));
  endfunction

  task automatic step();
    position = position + 1'b1;
    steps++;
  endtask

  task automatic enter(input stage_t next);
    stage = next;
    stage_steps = steps;
  endtask

  // ---------------------------------------------------------------
  // EVENTS
  // ---------------------------------------------------------------
  // What the event's read sees: the model's entry, masked while the sweep's
  // invalidate of it is due in this frame.
  task automatic plan_event(input event_kind_t kind, input logic [SET_W-1:0] set, input entry_t entry);
    frame_event.kind = kind;
    frame_event.set = set;
    frame_event.entry = entry;
    frame_event.expect_entry = memory[set];
    frame_event.expect_valid = memory[set].valid && !(invalidate_due && set == position);
    frame_event.expect_match = frame_event.expect_valid && memory[set].tag == entry.tag && memory[set].stream == entry.stream;
  endtask

  task automatic background_event();
    logic [SET_W-1:0] set;
    entry_t           entry;

    do begin
      set = SET_W'(draw(SETS));
    end while (chosen_set(set));
    if (draw(2) == 0) begin
      entry = fresh_entry();
      if (memory[set].valid && draw(2) == 0) begin
        entry.tag = memory[set].tag;
        if (draw(4) != 0) begin
          entry.stream = memory[set].stream;
        end
      end
      plan_event(EVENT_LOOKUP, set, entry);
    end else begin
      plan_event(EVENT_INSERT, set, fresh_entry());
    end
  endtask

  task automatic choose_event();
    bit     reading;
    int     index;
    entry_t entry;

    frame_event.kind = EVENT_NONE;
    frame_event.set = '0;
    frame_event.entry = '0;
    if (!sweep_run || stage == STAGE_DONE) begin
      return;
    end
    reading = !invalidate_due && aging_on;
    index = group_index(position);

    // aging off: the old entries
    if (stage == STAGE_FILL && fill_queue.size() > 0 && draw(4) != 0) begin
      plan_event(EVENT_INSERT, fill_queue[0].set, fill_queue[0].entry);
      void'(fill_queue.pop_front());
      return;
    end

    // the group's invalidate frames: a lookup must not match, an insert takes the way
    if (stage == STAGE_AGED && invalidate_due && index >= 0 && group_probe[index] == PROBE_LOOKUP) begin
      plan_event(EVENT_LOOKUP, position, group_entry[index]);
      masked_lookups++;
      return;
    end
    if (stage == STAGE_AGED && invalidate_due && index >= 0 && group_probe[index] == PROBE_INSERT) begin
      plan_event(EVENT_INSERT, position, fresh_entry());
      masked_inserts++;
      return;
    end

    // the group's read frames: the entry is still valid for the event
    if (stage == STAGE_AGED && reading && index >= 0 && group_early[index]) begin
      entry = group_entry[index];
      entry.tag = entry.tag ^ TAG_W'(1 << draw(TAG_W));
      plan_event(EVENT_LOOKUP, position, entry);
      early_lookups++;
      return;
    end

    // events that write an entry in the frame of its sweep read
    if (stage == STAGE_AGED && reading && position == match_set && memory[match_set].valid) begin
      plan_event(EVENT_LOOKUP, match_set, match_entry);
      read_frame_matches++;
      return;
    end
    if (stage == STAGE_AGED && reading && position == evict_set && !evict_done) begin
      plan_event(EVENT_INSERT, evict_set, evict_new);
      evict_done = 1'b1;
      return;
    end

    // a late set's paused slot: the event's read leaves the old entry in the
    // read register, which the next decision must not judge
    if (stage == STAGE_PAUSED && !aging_on && !invalidate_due && late_index(position) >= 0) begin
      entry = late_entry[late_index(position)];
      entry.tag = entry.tag ^ TAG_W'(1 << draw(TAG_W));
      plan_event(EVENT_LOOKUP, position, entry);
      paused_lookups++;
      return;
    end

    // late sets, written after their slot in this pass
    if (stage == STAGE_AGED) begin
      for (int i = 0; i < LATE_SETS; i++) begin
        if (late_passed[i] && !late_written[i] && position != late_set[i]) begin
          plan_event(EVENT_INSERT, late_set[i], late_entry[i]);
          late_written[i] = 1'b1;
          return;
        end
      end
    end

    if (stage == STAGE_FINAL) begin
      if (final_queue.size() > 0) begin
        entry = memory[final_queue[0]];
        if (!entry.valid) begin
          entry = make_entry(streams[GROUP], coarse_time);
        end
        plan_event(EVENT_LOOKUP, final_queue[0], entry);
        void'(final_queue.pop_front());
      end
      return;
    end

    if (draw(2) == 0) begin
      background_event();
    end
  endtask

  // ---------------------------------------------------------------
  // FRAME PHASES
  // ---------------------------------------------------------------
  // phase 0: the sweep's decision on the last read, and the event's read
  task automatic frame_start();
    decision_set = position;
    expect_aged = slot_read && slot_entry.valid && !slot_written && is_old(slot_entry);
    invalidate_due = expect_aged;
    if (expect_aged) begin
      aged_entry = slot_entry;
    end
    if (slot_done && !expect_aged) begin
      step();
    end
    slot_done = 1'b0;
    slot_read = 1'b0;

    write_enable = 1'b0;
    write_valid = 1'b0;
    event_active = 1'b0;
    choose_event();
    read_enable = frame_event.kind != EVENT_NONE;
    read_set = frame_event.set;
    expect_enable = init_active || read_enable;
    expect_write = init_active;
    expect_loss = 1'b0;
  endtask

  // phase 1: the sweep's slot, a read or an invalidate
  task automatic sweep_slot();
    int index;

    read_enable = 1'b0;
    slot_set = position;
    expect_loss = invalidate_due;
    expect_loss_stream = aged_entry.stream;
    expect_enable = init_active || (sweep_run && (invalidate_due || aging_on));
    expect_write = init_active || invalidate_due;
    if (invalidate_due) begin
      memory[position].valid = 1'b0;
      step();
      invalidate_due = 1'b0;
    end else if (sweep_run) begin
      slot_done = 1'b1;
      slot_read = aging_on;
      slot_entry = memory[position];
      slot_written = 1'b0;
      index = late_index(position);
      if (index >= 0 && stage == STAGE_AGED) begin
        late_passed[index] = 1'b1;
      end
      if (index >= 0 && stage == STAGE_PAUSED && !aging_on) begin
        paused_slots++;
      end
    end

    event_active = frame_event.kind != EVENT_NONE;
    if (event_active) begin
      event_set = frame_event.set;
      event_stream = frame_event.entry.stream;
      event_tag = frame_event.entry.tag;
      event_ts = frame_event.entry.ts;
    end
  endtask

  // phase 2: the event's write, then the settings of the next frame
  task automatic event_slot();
    entry_t written;

    expect_loss = 1'b0;
    if (frame_event.kind == EVENT_INSERT || (frame_event.kind == EVENT_LOOKUP && frame_event.expect_match)) begin
      write_enable = 1'b1;
      write_valid = frame_event.kind == EVENT_INSERT;
      written = frame_event.entry;
      written.valid = write_valid;
      memory[frame_event.set] = written;
      if (slot_read && frame_event.set == position) begin
        slot_written = 1'b1;
      end
    end
    expect_enable = init_active || write_enable;
    expect_write = 1'b1;
    schedule();
  endtask

  // stage changes, and aging off over the late sets' slots
  task automatic schedule();
    logic [SET_W-1:0] next_set;

    next_set = next_slot_set();
    case (stage)
      STAGE_FILL: begin
        if (fill_queue.size() == 0) begin
          age_timeout = timeout;
          enter(STAGE_EQUAL);
        end
      end
      STAGE_EQUAL: begin
        if (steps - stage_steps >= SETS && next_set == base - SET_W'(distance)) begin
          coarse_time = coarse_time + 1'b1;
          advance_cycle = cycle;
          enter(STAGE_AGED);
        end
      end
      STAGE_AGED: begin
        if (steps - stage_steps >= SETS && next_set == base) begin
          enter(STAGE_PAUSED);
        end
      end
      STAGE_PAUSED: begin
        if (steps - stage_steps >= SETS && next_set == base) begin
          age_timeout = timeout;
          enter(STAGE_LATE);
        end else if (paused_slot(next_set)) begin
          age_timeout = '0;
        end else begin
          age_timeout = timeout;
        end
      end
      STAGE_LATE: begin
        if (steps - stage_steps >= SETS && next_set == base) begin
          age_timeout = '0;
          enter(STAGE_FINAL);
          for (int i = 0; i < GROUP; i++) begin
            final_queue.push_back(group_set[i]);
          end
          final_queue.push_back(match_set);
          final_queue.push_back(evict_set);
          for (int i = 0; i < LATE_SETS; i++) begin
            final_queue.push_back(late_set[i]);
          end
        end
      end
      STAGE_FINAL: begin
        if (final_queue.size() == 0) begin
          final_idle++;
        end
        if (final_idle > 4) begin
          enter(STAGE_DONE);
        end
      end
      default: begin
      end
    endcase
  endtask

  // ---------------------------------------------------------------
  // OUTPUT CHECKS, one nanosecond after the inputs change
  // ---------------------------------------------------------------
  task automatic check_outputs();
    loss_t loss;

    if (dut.u_sram.enable !== expect_enable) begin
      fail($sformatf("memory enable %b in phase %0d, expected %b", dut.u_sram.enable, frame_phase, expect_enable));
    end else if (expect_enable && dut.u_sram.write !== expect_write) begin
      fail($sformatf("memory write %b in phase %0d, expected %b", dut.u_sram.write, frame_phase, expect_write));
    end
    if (frame_phase == 2'd1 && expect_enable && !init_active && dut.u_sram.addr !== slot_set) begin
      fail($sformatf("the sweep accesses set 0x%03h, expected set 0x%03h", dut.u_sram.addr, slot_set));
    end

    if (frame_phase == 2'd0 && aged !== expect_aged) begin
      fail($sformatf("aged is %b in the decision on set 0x%03h, expected %b", aged, decision_set, expect_aged));
    end

    if (loss_valid === 1'b1 && frame_phase == 2'd1) begin
      loss.cycle = cycle;
      loss.stream = loss_stream;
      loss.stage = stage;
      losses.push_back(loss);
    end
    if (loss_valid !== expect_loss) begin
      if (expect_loss) begin
        fail($sformatf("no loss in the invalidate slot of set 0x%03h (stream %0d)", slot_set, expect_loss_stream));
      end else begin
        fail($sformatf("loss of stream %0d in phase %0d, no entry aged (slot of set 0x%03h)", loss_stream, frame_phase, slot_set));
      end
    end else if (expect_loss && loss_stream !== expect_loss_stream) begin
      fail($sformatf("loss of stream %0d in the invalidate slot of set 0x%03h, expected stream %0d", loss_stream, slot_set, expect_loss_stream));
    end

    if (frame_phase == 2'd2 && frame_event.kind != EVENT_NONE) begin
      if (way_valid !== frame_event.expect_valid || way_match !== frame_event.expect_match) begin
        fail($sformatf("%s of set 0x%03h: way_valid %b way_match %b, expected %b %b%s",
                       frame_event.kind == EVENT_LOOKUP ? "lookup" : "insert", frame_event.set, way_valid, way_match,
                       frame_event.expect_valid, frame_event.expect_match,
                       frame_event.expect_entry.valid && !frame_event.expect_valid ? " (entry aged, invalidate due)" : ""));
      end else if (frame_event.expect_valid && (way_stream !== frame_event.expect_entry.stream || way_ts !== frame_event.expect_entry.ts)) begin
        fail($sformatf("set 0x%03h holds stream %0d ts %h, expected stream %0d ts %h", frame_event.set, way_stream, way_ts,
                       frame_event.expect_entry.stream, frame_event.expect_entry.ts));
      end
    end
  endtask

  // ---------------------------------------------------------------
  // SUMMARY, from the losses seen at the port
  // ---------------------------------------------------------------
  task automatic check_losses();
    int     group_count [GROUP];
    longint group_cycle [GROUP];
    int     index;
    int     paused_count;
    int     late_count;

    for (int i = 0; i < GROUP; i++) begin
      group_count[i] = 0;
      group_cycle[i] = -1;
    end
    paused_count = 0;
    late_count = 0;

    foreach (losses[n]) begin
      index = -1;
      for (int i = 0; i < GROUP; i++) begin
        if (streams[i] == losses[n].stream) begin
          index = i;
        end
      end
      if (losses[n].stage == STAGE_FILL || losses[n].stage == STAGE_EQUAL) begin
        fail_summary($sformatf("loss of stream %0d at cycle %0d, before any age passed the timeout", losses[n].stream, losses[n].cycle));
      end
      if (index >= 0) begin
        group_count[index]++;
        if (group_count[index] == 1) begin
          group_cycle[index] = losses[n].cycle;
        end
      end else if (losses[n].stage == STAGE_AGED) begin
        fail_summary($sformatf("loss of stream %0d at cycle %0d in the group's pass, which no group set explains", losses[n].stream, losses[n].cycle));
      end
      if (losses[n].stage == STAGE_PAUSED) begin
        paused_count++;
        if (losses[n].stream != evict_new.stream) begin
          fail_summary($sformatf("loss of stream %0d at cycle %0d while aging paused, expected only the replacing entry of set 0x%03h (stream %0d)",
                                 losses[n].stream, losses[n].cycle, evict_set, evict_new.stream));
        end
      end
      if (losses[n].stage == STAGE_LATE) begin
        if (late_count < LATE_SETS && losses[n].stream != late_entry[late_count].stream) begin
          fail_summary($sformatf("loss of stream %0d at cycle %0d, expected set 0x%03h (stream %0d) next", losses[n].stream, losses[n].cycle,
                                 late_set[late_count], late_entry[late_count].stream));
        end
        late_count++;
      end
    end

    // the group: each set once, in set order, within one pass
    if (group_count[0] == 0) begin
      fail_summary($sformatf("set 0x%03h (stream %0d) not aged within one pass: never aged", group_set[0], streams[0]));
    end else if (group_cycle[0] - advance_cycle > PASS_CYCLES) begin
      fail_summary($sformatf("set 0x%03h (stream %0d) not aged within one pass: %0d cycles after the time step", group_set[0], streams[0],
                             group_cycle[0] - advance_cycle));
    end
    for (int i = 0; i < GROUP; i++) begin
      if (group_count[i] > 1) begin
        fail_summary($sformatf("set 0x%03h (stream %0d) aged %0d times, expected once", group_set[i], streams[i], group_count[i]));
      end
      if (i == 0 || group_count[0] == 0) begin
        continue;
      end
      if (group_count[i] == 0) begin
        fail_summary($sformatf("set 0x%03h (stream %0d) not aged within one pass: never aged", group_set[i], streams[i]));
      end else if (group_cycle[i] - group_cycle[0] > PASS_CYCLES) begin
        fail_summary($sformatf("set 0x%03h (stream %0d) not aged within one pass: %0d cycles after set 0x%03h", group_set[i], streams[i],
                               group_cycle[i] - group_cycle[0], group_set[0]));
      end else if (group_count[i - 1] > 0 && group_cycle[i] < group_cycle[i - 1]) begin
        fail_summary($sformatf("set 0x%03h (stream %0d) aged out of set order, %0d cycles before set 0x%03h", group_set[i], streams[i],
                               group_cycle[i - 1] - group_cycle[i], group_set[i - 1]));
      end else if (group_count[i - 1] > 0 && group_cycle[i] - group_cycle[i - 1] != 6) begin
        // one read frame and one invalidate frame for each aged set
        fail_summary($sformatf("set 0x%03h (stream %0d) aged %0d cycles after set 0x%03h, expected 6", group_set[i], streams[i],
                               group_cycle[i] - group_cycle[i - 1], group_set[i - 1]));
      end
    end

    if (paused_count != 1) begin
      fail_summary($sformatf("%0d losses while aging paused, expected 1 (the entry that replaced set 0x%03h in the frame of its read)",
                             paused_count, evict_set));
    end
    if (late_count != LATE_SETS) begin
      fail_summary($sformatf("%0d losses in the pass after the paused slots, expected %0d", late_count, LATE_SETS));
    end

    // rules reached
    if (masked_lookups == 0 || masked_inserts == 0 || early_lookups == 0) begin
      fail_summary($sformatf("group probes missing: %0d masked lookups, %0d inserts in an invalidate frame, %0d lookups in a read frame",
                             masked_lookups, masked_inserts, early_lookups));
    end
    if (read_frame_matches != 1 || !evict_done) begin
      fail_summary($sformatf("writes in the frame of the sweep read missing: %0d matches, eviction %b", read_frame_matches, evict_done));
    end
    if (paused_slots != LATE_SETS || paused_lookups != LATE_SETS) begin
      fail_summary($sformatf("%0d late slots passed with aging off and %0d looked up, expected %0d", paused_slots, paused_lookups, LATE_SETS));
    end
  endtask

  // ---------------------------------------------------------------
  // MAIN
  // ---------------------------------------------------------------
  initial begin
    longint init_at;
    int init_left;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng = seed * 32'h9E37_79B9 ^ 32'h5BD1_E995;
    if (rng == 0) begin
      rng = 1;
    end
    errors = 0;
    frames = 0;
    final_idle = 0;
    steps = 0;
    masked_lookups = 0;
    masked_inserts = 0;
    early_lookups = 0;
    read_frame_matches = 0;
    paused_slots = 0;
    paused_lookups = 0;
    advance_cycle = 0;
    evict_done = 1'b0;
    stage = STAGE_FILL;
    stage_steps = 0;
    position = '0;
    slot_done = 1'b0;
    slot_read = 1'b0;
    slot_written = 1'b0;
    slot_entry = '0;
    invalidate_due = 1'b0;
    aged_entry = '0;
    expect_aged = 1'b0;
    expect_loss = 1'b0;
    expect_enable = 1'b0;
    expect_write = 1'b0;
    frame_event.kind = EVENT_NONE;

    // streams: the group's own, then four shared by the other entries
    for (int i = 0; i < 16; i++) begin
      streams[i] = STREAM_W'(i);
    end
    for (int i = 15; i > 0; i--) begin
      int j;
      logic [STREAM_W-1:0] swap;
      j = draw(i + 1);
      swap = streams[i];
      streams[i] = streams[j];
      streams[j] = swap;
    end

    // times: the step to an aged group crosses the wrap of the coarse time
    timeout = 25'(1 + draw(12));
    old_coarse = COARSE_W'(-1) - COARSE_W'(draw(int'(timeout) + 1));
    coarse_time = old_coarse + COARSE_W'(timeout);
    distance = 1 + draw(40);

    // sets
    base = SET_W'(draw(SETS));
    for (int i = 0; i < GROUP; i++) begin
      group_set[i] = base + SET_W'(i);
    end
    match_set = base + SET_W'(MATCH_OFFSET);
    evict_set = base + SET_W'(EVICT_OFFSET);
    late_set[0] = base + SET_W'(LATE_OFFSET);
    for (int i = 1; i < LATE_SETS; i++) begin
      late_set[i] = base + SET_W'(RUN_OFFSET + i - 1);
    end

    // entries
    begin
      int probe_shift;
      int early_shift;
      write_t write;

      probe_shift = draw(3);
      early_shift = draw(4);
      for (int i = 0; i < GROUP; i++) begin
        group_entry[i] = make_entry(streams[i], old_coarse);
        group_probe[i] = probe_t'((i + probe_shift) % 3);
        group_early[i] = (i + early_shift) % 4 == 0;
        write.set = group_set[i];
        write.entry = group_entry[i];
        fill_queue.push_back(write);
      end
      match_entry = make_entry(streams[GROUP], old_coarse);
      evict_old = make_entry(streams[GROUP + 1], old_coarse);
      evict_new = make_entry(streams[GROUP + 2], old_coarse);
      write.set = match_set;
      write.entry = match_entry;
      fill_queue.push_back(write);
      write.set = evict_set;
      write.entry = evict_old;
      fill_queue.push_back(write);
      for (int i = 0; i < LATE_SETS; i++) begin
        late_entry[i] = make_entry(streams[GROUP + i], old_coarse);
        late_passed[i] = 1'b0;
        late_written[i] = 1'b0;
      end
    end
    for (int s = 0; s < SETS; s++) begin
      memory[s] = '0;
    end

    $display("pending_bank_tb: seed %0d, group at set 0x%03h, timeout %0d, coarse time %h", seed, base, timeout, coarse_time);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    init_at = 3 + longint'(draw(3));
    init_left = 0;

    while (stage != STAGE_DONE) begin
      @(negedge clk);

      // initialization: init_start for a cycle, then 512 cycles of init_active
      if (cycle == init_at) begin
        init_start = 1'b1;
        for (int s = 0; s < SETS; s++) begin
          memory[s] = '0;
        end
        position = '0;
        slot_done = 1'b0;
        slot_read = 1'b0;
        invalidate_due = 1'b0;
      end else if (init_start) begin
        init_start = 1'b0;
        init_active = 1'b1;
        init_left = SETS;
      end else if (init_active) begin
        init_left--;
        if (init_left == 0) begin
          init_active = 1'b0;
          sweep_run = 1'b1;
        end
      end

      case (frame_phase)
        2'd0: frame_start();
        2'd1: sweep_slot();
        default: event_slot();
      endcase
      #1;
      check_outputs();

      if (frame_phase == 2'd0) begin
        frames++;
        if (frames > FRAME_LIMIT) begin
          fail_summary($sformatf("stage %s did not end within %0d frames", stage_name(stage), FRAME_LIMIT));
          break;
        end
      end
    end

    check_losses();
    if (errors == 0) begin
      $display("PASS pending_bank_tb: %0d frames, %0d losses, %0d masked lookups, %0d inserts in an invalidate frame, %0d lookups in a read frame",
               frames, losses.size(), masked_lookups, masked_inserts, early_lookups);
    end else begin
      $display("FAIL pending_bank_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
