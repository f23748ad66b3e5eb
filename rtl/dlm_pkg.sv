// Shared widths and records of the measurement engine.
package dlm_pkg;

  localparam int TIME_W   = 48;  // time counter, 100 ps units
  localparam int TS_W     = 38;  // timestamp kept in events and pending entries
  localparam int COARSE_W = 26;  // time bits [37:12] seen by the aging sweep
  localparam int SID_W    = 16;  // stream ID on the wire
  localparam int SEQ_W    = 32;
  localparam int STREAM_W = 4;   // tracked stream index
  localparam int TAG_W    = 21;
  localparam int SET_W    = 9;
  localparam int DROP_W   = 4;   // FIFO drops carried by the next event, saturating
  localparam int BIN_W    = 5;

  // TAP EVENT, one FIFO word
  typedef struct packed {
    logic              egress;
    logic [DROP_W-1:0] drops;
    logic [TS_W-1:0]   ts;
    logic [SID_W-1:0]  stream;
    logic [SEQ_W-1:0]  seq;
  } tap_event_t;

  // MATCH, from the pending table to the result units
  typedef struct packed {
    logic [1:0]          tap;
    logic [STREAM_W-1:0] stream;
    logic [SEQ_W-1:0]    seq;
    logic [TS_W-1:0]     ingress_ts;
    logic [TS_W-1:0]     egress_ts;
  } match_t;

  // PENDING ENTRY, one SRAM word
  typedef struct packed {
    logic                valid;
    logic [STREAM_W-1:0] stream;
    logic [TAG_W-1:0]    tag;
    logic [TS_W-1:0]     ts;
  } entry_t;

  // signature: set index and tag of a tracked event
  function automatic logic [SET_W-1:0] sig_set(input logic [SID_W-1:0] stream, input logic [SEQ_W-1:0] seq);
    return seq[8:0] ^ seq[17:9] ^ seq[26:18] ^ {seq[31:27], stream[3:0]};
  endfunction

  function automatic logic [TAG_W-1:0] sig_tag(input logic [SEQ_W-1:0] seq);
    return seq[29:9];
  endfunction

endpackage
