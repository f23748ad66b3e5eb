// One way of the pending table: its memory, read register, compare and aging sweep.
module dlm_pending_bank
  import dlm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [1:0]          frame_phase,
  input  logic                init_start,
  input  logic                init_active,
  input  logic                sweep_run,      // table initialized
  input  logic                read_enable,    // phase 0
  input  logic [SET_W-1:0]    read_set,       // phase 0
  input  logic                event_active,   // phases 1 and 2
  input  logic [SET_W-1:0]    event_set,
  input  logic [STREAM_W-1:0] event_stream,
  input  logic [TAG_W-1:0]    event_tag,
  input  logic [TS_W-1:0]     event_ts,
  input  logic                write_valid,    // phase 2, entry valid bit
  input  logic                write_enable,   // phase 2, way choice
  input  logic [COARSE_W-1:0] coarse_time,
  input  logic [24:0]         age_timeout,
  input  logic                aging_on,
  output logic                way_valid,      // phase 2
  output logic                way_match,      // phase 2
  output logic [STREAM_W-1:0] way_stream,     // phase 2
  output logic [TS_W-1:0]     way_ts,         // phase 2
  output logic                aged,           // phase 0
  output logic                loss_valid,
  output logic [STREAM_W-1:0] loss_stream,
  output logic [SET_W-1:0]    sweep_set
);

  // MEMORY
  logic             sram_enable;
  logic             sram_write;
  logic [SET_W-1:0] sram_addr;
  entry_t           sram_wdata;
  logic [63:0]      sram_rdata;
  logic             invalidate_pending;

  always_comb begin
    sram_enable = 1'b0;
    sram_write = 1'b0;
    sram_addr = sweep_set;
    if (init_active) begin
      sram_enable = 1'b1;
      sram_write = 1'b1;
    end else begin
      case (frame_phase)
        2'd0: begin
          sram_enable = read_enable;
          sram_addr = read_set;
        end
        2'd1: begin
          sram_enable = sweep_run && (aging_on || invalidate_pending);
          sram_write = invalidate_pending;
        end
        default: begin
          sram_enable = write_enable;
          sram_write = 1'b1;
          sram_addr = event_set;
        end
      endcase
    end
  end

  // An invalidate needs only the valid bit, so the other fields always carry
  // the event's and need no multiplexer.
  assign sram_wdata = {write_valid, event_stream, event_tag, event_ts};

  dlm_sram_1p512x64 u_sram (
    .clk   (clk),
    .enable(sram_enable),
    .write (sram_write),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // READ REGISTER
  // No logic in front, because the macro's clock to out leaves under a
  // nanosecond. It is clocked only in the cycle after a read and holds the
  // event's entry in phase 2 and the sweep's entry in phase 0. The sweep
  // does not read while aging is off, since nothing looks at its entry then.
  entry_t read_entry;
  logic   sweep_read;
  logic   read_issued;
  logic   read_done;
  logic   read_clk;

  assign sweep_read = sweep_run && !invalidate_pending && aging_on;
  assign read_issued = !init_active && (frame_phase == 2'd0 ? read_enable : frame_phase == 2'd1 && sweep_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_issued;
    end
  end

  dlm_clk_gate u_gate_read (
    .clk        (clk),
    .enable     (read_done),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_entry <= sram_rdata;
  end

  // EVENT COMPARE
  logic event_masked;

  assign way_valid = read_entry.valid && !event_masked;
  assign way_match = way_valid && read_entry.tag == event_tag && read_entry.stream == event_stream;
  assign way_stream = read_entry.stream;
  assign way_ts = read_entry.ts;

  // AGING SWEEP
  // The sweep reads sweep_set in phase 1, decides in the next phase 0 and
  // invalidates an aged entry in the phase 1 after that. The event of that
  // frame read the entry before the write, so the entry is masked for it. An
  // entry written by the event of the read's own frame is not aged, because
  // the sweep saw it before that write. A set whose slot passed while aging
  // was off is not aged in this pass, even if aging is on at the decision.
  logic                sweep_was_read;
  logic                sweep_loaded;
  logic                event_wrote;
  logic [COARSE_W-1:0] age;

  assign age = coarse_time - read_entry.ts[TS_W-1 -: COARSE_W];
  assign aged = frame_phase == 2'd0 && sweep_loaded && !init_start && read_entry.valid && !event_wrote && aging_on && age > COARSE_W'(age_timeout);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_set <= '0;
      sweep_was_read <= 1'b0;
      sweep_loaded <= 1'b0;
      invalidate_pending <= 1'b0;
      event_masked <= 1'b0;
      event_wrote <= 1'b0;
      loss_stream <= '0;
    end else if (init_start) begin
      sweep_set <= '0;
      sweep_was_read <= 1'b0;
      sweep_loaded <= 1'b0;
      invalidate_pending <= 1'b0;
      event_masked <= 1'b0;
      event_wrote <= 1'b0;
    end else if (init_active) begin
      sweep_set <= sweep_set + 1'b1;
    end else begin
      case (frame_phase)
        2'd0: begin
          sweep_was_read <= 1'b0;
          sweep_loaded <= 1'b0;
          invalidate_pending <= aged;
          if (aged) begin
            loss_stream <= read_entry.stream;
          end
          if (sweep_was_read && !aged) begin
            sweep_set <= sweep_set + 1'b1;
          end
        end
        2'd1: begin
          sweep_was_read <= sweep_run && !invalidate_pending;
          sweep_loaded <= sweep_read;
          invalidate_pending <= 1'b0;
          event_masked <= invalidate_pending && event_active && event_set == sweep_set;
          if (invalidate_pending) begin
            sweep_set <= sweep_set + 1'b1;
          end
        end
        default: begin
          event_wrote <= write_enable && event_set == sweep_set;
        end
      endcase
    end
  end

  assign loss_valid = invalidate_pending;

  // CHECKS
  // A masked entry is still valid in the event's read, or an event wrote it
  // after the sweep read it and the sweep should not have aged it.
  always @(posedge clk) begin
    if (rst_n) begin
      invalidate_in_sweep_slot: assert (!invalidate_pending || frame_phase == 2'd1);
      masked_entry_live: assert (!(frame_phase == 2'd2 && event_active && event_masked) || read_entry.valid);
      write_in_event_slot: assert (!write_enable || (frame_phase == 2'd2 && event_active && !init_active));
    end
  end

endmodule
