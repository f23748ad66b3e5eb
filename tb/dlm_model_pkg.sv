package dlm_model_pkg;

  localparam int SETS        = 512;
  localparam int WAYS        = 4;
  localparam int BINS        = 32;
  localparam int MAX_STREAMS = 16;
  localparam int COUNTERS    = 10;

  // COUNTER INDEX, register 0x080 + 4 * index
  localparam int C_INGRESS   = 0;
  localparam int C_EGRESS    = 1;
  localparam int C_MATCHES   = 2;
  localparam int C_UNMATCHED = 3;
  localparam int C_UNTRACKED = 4;
  localparam int C_EVICTIONS = 5;
  localparam int C_AGED      = 6;
  localparam int C_FIFO_DROP = 7;
  localparam int C_REC_DROP  = 8;
  localparam int C_DUPLICATE = 9;

  localparam longint TS_MOD = 64'h40_0000_0000;   // timestamps keep 38 bits

  // RECORD RULES
  localparam int R_GIVEN    = 0;   // the record must arrive
  localparam int R_WITHHELD = 1;   // a duplicate while DUPLICATE_RECORDS_OFF is set
  localparam int R_EITHER   = 2;   // a duplicate that met a write of the field

  typedef struct {
    bit        valid;
    bit [3:0]  stream;
    bit [20:0] tag;
    bit [31:0] seq;
    longint    ts;          // bench time, counter units, not wrapped
    int        frame;
  } entry_t;

  typedef struct {
    bit [3:0]  stream;
    bit [1:0]  tap;
    bit        reordered;
    bit        first;
    bit        duplicate;   // record bits 57 and 56 both set, nothing else updated
    int        rule;
    longint    order;       // lookups so far, in the order of their header ends
    bit [31:0] seq;
    longint    latency_low;
    longint    latency_high;
    int        frame;
  } record_t;

  function automatic string counter_name(int index);
    case (index)
      C_INGRESS:   return "INGRESS_EVENTS";
      C_EGRESS:    return "EGRESS_EVENTS";
      C_MATCHES:   return "MATCHES";
      C_UNMATCHED: return "UNMATCHED";
      C_UNTRACKED: return "UNTRACKED";
      C_EVICTIONS: return "EVICTIONS";
      C_AGED:      return "AGED";
      C_FIFO_DROP: return "FIFO_DROPS";
      C_REC_DROP:  return "RECORD_DROPS";
      default:     return "DUPLICATES";
    endcase
  endfunction

  // SIGNATURE
  function automatic bit [8:0] set_of(bit [15:0] stream, bit [31:0] seq);
    return seq[8:0] ^ seq[17:9] ^ seq[26:18] ^ {seq[31:27], stream[3:0]};
  endfunction

  function automatic bit [20:0] tag_of(bit [31:0] seq);
    return seq[29:9];
  endfunction

  // a sequence number of the stream that lands in the given set, with the given tag bits
  function automatic bit [31:0] seq_in_set(bit [15:0] stream, bit [8:0] set, bit [20:0] tag);
    bit [31:0] seq;
    seq[31:9] = {2'b00, tag};
    seq[8:0]  = set ^ seq[17:9] ^ seq[26:18] ^ {seq[31:27], stream[3:0]};
    return seq;
  endfunction

  function automatic int bin_of(bit [31:0] value, int shift);
    bit [31:0] shifted;
    shifted = value >> shift;
    for (int b = 31; b >= 1; b--) begin
      if (shifted[b]) return b;
    end
    return 0;
  endfunction

  function automatic bit [31:0] clip_latency(longint egress_ts, longint ingress_ts);
    longint difference;
    difference = (egress_ts - ingress_ts) % TS_MOD;
    if (difference < 0) difference += TS_MOD;
    if (difference > 64'hFFFF_FFFF) return 32'hFFFF_FFFF;
    return difference[31:0];
  endfunction

  // RESULT STAGE: latency unit, histograms and statistics
  class dlm_results;
    int        latency_shift;
    int        jitter_shift;
    bit [31:0] hist_latency [MAX_STREAMS][BINS];
    bit [31:0] hist_jitter  [MAX_STREAMS][BINS];
    bit [31:0] minimum      [MAX_STREAMS];
    bit [31:0] maximum      [MAX_STREAMS];
    bit [63:0] sum          [MAX_STREAMS];
    bit [31:0] count        [MAX_STREAMS];
    bit [31:0] reorder      [MAX_STREAMS];
    bit [31:0] loss         [MAX_STREAMS];
    bit [31:0] last         [MAX_STREAMS];
    bit        last_valid   [MAX_STREAMS];

    function new();
      latency_shift = 0;
      jitter_shift  = 0;
      clear();
    endfunction

    function void clear();
      for (int s = 0; s < MAX_STREAMS; s++) begin
        for (int b = 0; b < BINS; b++) begin
          hist_latency[s][b] = 0;
          hist_jitter[s][b]  = 0;
        end
        minimum[s]    = 32'hFFFF_FFFF;
        maximum[s]    = 0;
        sum[s]        = 0;
        count[s]      = 0;
        reorder[s]    = 0;
        loss[s]       = 0;
        last[s]       = 0;
        last_valid[s] = 0;
      end
    endfunction

    function void apply(int stream, bit [31:0] latency, bit reordered);
      bit [31:0] jitter;
      hist_latency[stream][bin_of(latency, latency_shift)]++;
      if (last_valid[stream]) begin
        jitter = (latency >= last[stream]) ? latency - last[stream] : last[stream] - latency;
        hist_jitter[stream][bin_of(jitter, jitter_shift)]++;
      end
      last[stream]       = latency;
      last_valid[stream] = 1;
      if (latency < minimum[stream]) minimum[stream] = latency;
      if (latency > maximum[stream]) maximum[stream] = latency;
      sum[stream]   += 64'(latency);
      count[stream] += 1;
      if (reordered) reorder[stream] += 1;
    endfunction

    // statistics word 8 * stream + 2 * row + word
    function bit [31:0] stats_word(int index);
      int stream;
      stream = index / 8;
      case (index % 8)
        0: return minimum[stream];
        1: return maximum[stream];
        2: return sum[stream][31:0];
        3: return sum[stream][63:32];
        4: return count[stream];
        5: return reorder[stream];
        6: return loss[stream];
        default: return 0;
      endcase
    endfunction

    function bit [31:0] hist_word(bit jitter, int index);
      return jitter ? hist_jitter[index / BINS][index % BINS] : hist_latency[index / BINS][index % BINS];
    endfunction
  endclass

  // ENGINE MODEL: pending table, tracker, counters and expected records
  class dlm_model;
    int          n_streams;
    entry_t      entries [SETS][WAYS];
    bit [1:0]    victim;
    bit          track_valid  [MAX_STREAMS];
    bit [31:0]   track_high   [MAX_STREAMS];
    bit [31:0]   track_window [MAX_STREAMS];
    bit [31:0]   counter [COUNTERS];
    dlm_results  fed;      // updated when the bench hands over an event
    dlm_results  seen;     // updated when the record of a match arrives
    record_t     expected [MAX_STREAMS][$];
    bit          seen_from_records;   // seen follows the record port, so no record may be dropped
    string       message;             // last mismatch found by receive()
    bit          duplicate_records_off;
    bit          duplicate_order_free;       // the next lookup meets a write of the field
    int          duplicate_outcomes [3][2];  // duplicates by rule, without and with a record
    longint      lookup_order;

    function new(int streams);
      n_streams         = streams;
      fed               = new();
      seen              = new();
      seen_from_records = 1;
      duplicate_records_off = 0;
      duplicate_order_free  = 0;
      lookup_order          = 0;
      for (int r = 0; r < 3; r++) duplicate_outcomes[r] = '{0, 0};
      clear();
    endfunction

    // reset and host clear: everything but the shifts
    function void clear();
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) entries[s][w].valid = 0;
      end
      victim = 0;
      for (int s = 0; s < MAX_STREAMS; s++) begin
        track_valid[s]  = 0;
        track_high[s]   = 0;
        track_window[s] = 0;
      end
      for (int c = 0; c < COUNTERS; c++) counter[c] = 0;
      fed.clear();
      seen.clear();
    endfunction

    // records still owed, forgotten after a reset
    function void forget_records();
      for (int s = 0; s < MAX_STREAMS; s++) expected[s].delete();
    endfunction

    function void set_shifts(int latency_shift, int jitter_shift);
      fed.latency_shift  = latency_shift;
      fed.jitter_shift   = jitter_shift;
      seen.latency_shift = latency_shift;
      seen.jitter_shift  = jitter_shift;
    endfunction

    // a write that changes the field: duplicates still owed may follow either value
    function void duplicates_in_flight();
      for (int s = 0; s < MAX_STREAMS; s++) begin
        foreach (expected[s][i]) if (expected[s][i].duplicate) expected[s][i].rule = R_EITHER;
      end
    endfunction

    function void count_loss(int stream);
      fed.loss[stream]++;
      seen.loss[stream]++;
    endfunction

    function void untracked();
      counter[C_UNTRACKED]++;
    endfunction

    function void insert(bit [15:0] stream_id, bit [31:0] seq, longint ts, int frame);
      int set;
      int way;
      set = set_of(stream_id, seq);
      way = -1;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (!entries[set][w].valid) way = w;
      end
      if (way < 0) begin
        way = victim;
        victim++;
        counter[C_EVICTIONS]++;
        count_loss(entries[set][way].stream);
      end
      entries[set][way].valid  = 1;
      entries[set][way].stream = stream_id[3:0];
      entries[set][way].tag    = tag_of(seq);
      entries[set][way].seq    = seq;
      entries[set][way].ts     = ts;
      entries[set][way].frame  = frame;
      counter[C_INGRESS]++;
    endfunction

    // Returns 1 on a match. A tolerance, for a lookup across a mode switch, widens the expected latency by the pause
    // downwards and by two tap cycles of counting either way.
    function bit lookup(bit [15:0] stream_id, bit [31:0] seq, longint ts, int tap, int frame, longint tolerance = 0);
      int        set;
      int        way;
      bit [31:0] latency;
      bit        reordered;
      bit        duplicate;
      bit        first;
      bit [31:0] distance;
      bit [31:0] back;
      record_t   record;
      int        stream;

      stream = stream_id[3:0];
      set    = set_of(stream_id, seq);
      way    = -1;
      counter[C_EGRESS]++;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (entries[set][w].valid && entries[set][w].stream == stream && entries[set][w].tag == tag_of(seq)) way = w;
      end
      if (way < 0) begin
        counter[C_UNMATCHED]++;
        return 0;
      end
      entries[set][way].valid = 0;
      counter[C_MATCHES]++;
      latency = clip_latency(ts, entries[set][way].ts);

      // tracker, serial-number arithmetic
      reordered = 0;
      duplicate = 0;
      first     = !track_valid[stream];
      if (first) begin
        track_valid[stream]  = 1;
        track_high[stream]   = seq;
        track_window[stream] = 1;
      end else begin
        distance = seq - track_high[stream];
        if (distance == 0) begin
          duplicate = 1;
        end else if (distance < 32'h8000_0000) begin
          track_window[stream] = (distance >= 32) ? 32'd1 : ((track_window[stream] << distance) | 32'd1);
          track_high[stream]   = seq;
        end else begin
          back = -distance;
          if (back < 32 && track_window[stream][back]) begin
            duplicate = 1;
          end else begin
            reordered = 1;
            if (back < 32) track_window[stream][back] = 1;
          end
        end
      end
      if (duplicate) counter[C_DUPLICATE]++;

      // a duplicate leaves histograms, statistics and the last latency alone
      if (!duplicate) begin
        fed.apply(stream, latency, reordered);
        if (!seen_from_records) seen.apply(stream, latency, reordered);
      end
      record.latency_low  = (latency > tolerance) ? latency - tolerance : 0;
      record.stream       = stream;
      record.tap          = tap;
      record.reordered    = reordered;
      record.first        = first;
      record.duplicate    = duplicate;
      record.rule         = !duplicate ? R_GIVEN : duplicate_order_free ? R_EITHER :
                            duplicate_records_off ? R_WITHHELD : R_GIVEN;
      record.order        = lookup_order++;
      record.seq          = seq;
      record.latency_high = latency + ((tolerance > 0) ? 160 : 0);
      record.frame        = frame;
      expected[stream].push_back(record);
      return 1;
    endfunction

    // sweep: every valid entry stamped before the limit is aged
    function int age_before(longint limit);
      int n;
      n = 0;
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (entries[s][w].valid && entries[s][w].ts < limit) begin
            entries[s][w].valid = 0;
            counter[C_AGED]++;
            count_loss(entries[s][w].stream);
            n++;
          end
        end
      end
      return n;
    endfunction

    // Records leave in match order, and the lookups of one tap match in the order of their headers. A duplicate
    // looked up on the tap of this record's match before it, whose record has not come, gave none.
    function void settle_before(int tap, longint order);
      for (int s = 0; s < MAX_STREAMS; s++) begin
        while (expected[s].size() > 0 && expected[s][0].rule != R_GIVEN && expected[s][0].tap == tap &&
               expected[s][0].order < order) begin
          duplicate_outcomes[expected[s][0].rule][0]++;
          void'(expected[s].pop_front());
        end
      end
    endfunction

    // a record from the port, where drops_allowed lets missing ones count as dropped
    function bit receive(bit [63:0] data, bit drops_allowed);
      int      stream;
      record_t head;
      bit      fits;
      stream = data[63:60];
      while (expected[stream].size() > 0) begin
        head = expected[stream][0];
        fits = data[59:58] == head.tap && data[57] == (head.reordered || head.duplicate) &&
               data[56] == (head.first || head.duplicate) &&
               data[55:32] == head.seq[23:0] &&
               longint'(data[31:0]) >= head.latency_low && longint'(data[31:0]) <= head.latency_high;
        void'(expected[stream].pop_front());
        if (head.duplicate) duplicate_outcomes[head.rule][fits]++;
        if (fits && head.rule == R_WITHHELD) begin
          $sformat(message, "record %h of a duplicate while DUPLICATE_RECORDS_OFF is set (frame %0d)", data, head.frame);
          return 0;
        end
        if (fits) begin
          if (seen_from_records && !head.duplicate) seen.apply(stream, data[31:0], head.reordered);
          settle_before(head.tap, head.order);
          return 1;
        end
        // a duplicate with no record is no drop
        if (head.rule != R_GIVEN) continue;
        if (!drops_allowed) begin
          $sformat(message, "record %h, expected stream %0d tap %0d seq %h latency %0d..%0d reordered %0d first %0d duplicate %0d (frame %0d)",
                   data, stream, head.tap, head.seq[23:0], head.latency_low, head.latency_high,
                   head.reordered, head.first, head.duplicate, head.frame);
          return 0;
        end
        counter[C_REC_DROP]++;
      end
      $sformat(message, "record %h of stream %0d that no match explains", data, stream);
      return 0;
    endfunction

    // Expected records not yet seen, which count as dropped when drops are allowed. Duplicates whose record may
    // stay away are settled here.
    function int owed(bit count_as_dropped);
      int      n;
      record_t kept [$];
      n = 0;
      for (int s = 0; s < MAX_STREAMS; s++) begin
        kept.delete();
        foreach (expected[s][i]) begin
          if (expected[s][i].rule == R_GIVEN) kept.push_back(expected[s][i]);
          else duplicate_outcomes[expected[s][i].rule][0]++;
        end
        expected[s] = kept;
        n += expected[s].size();
        if (count_as_dropped) expected[s].delete();
      end
      if (count_as_dropped) counter[C_REC_DROP] += n;
      return n;
    endfunction
  endclass

endpackage
