// Glitch-free mux of two running clocks, joined in one kit cell.
module dlm_clk_mux (
  input  logic source0,         // first source, clocks its own enable
  input  logic source1,         // second source
  input  logic source1_domain,  // clocks the enable of the second source
  input  logic source1_step,    // the second enable may change at this edge
  input  logic select,          // 1 asks for source1, any domain
  input  logic release_n,       // 0 asks for source0 whatever select says, any domain
  input  logic scan_mode,
  output logic clk_out,
  output logic on0,             // source0 domain
  output logic on1              // source1_domain
);

  // The state has no asynchronous reset: a reset that cut an enable in the
  // middle of a high phase would send a short pulse. It settles from any
  // start state through the handshake below, because both sources run.

  // FIRST SOURCE SIDE
  logic select_seen;
  logic release_seen;
  logic select0;
  logic on1_seen;
  logic grant;    // source1 may start; held until source1 answers

  dlm_sync u_sync_select0 (
    .clk  (source0),
    .rst_n(1'b1),
    .d    (select),
    .q    (select_seen)
  );

  dlm_sync u_sync_release0 (
    .clk  (source0),
    .rst_n(1'b1),
    .d    (release_n),
    .q    (release_seen)
  );

  assign select0 = select_seen && release_seen;

  dlm_sync u_sync_on1 (
    .clk  (source0),
    .rst_n(1'b1),
    .d    (on1),
    .q    (on1_seen)
  );

  // The grant rises only with source0 gated off and source1 seen off, and
  // falls only once source1 is seen on, so source1 never starts late on a
  // grant that was already taken back.
  always_ff @(posedge source0) begin
    if (!grant) begin
      grant <= select0 && !on0 && !on1_seen;
    end else begin
      grant <= select0 || !on1_seen;
    end
  end

  always_ff @(posedge source0) begin
    on0 <= !select0 && !grant && !on1_seen;
  end

  // SECOND SOURCE SIDE
  logic grant_seen;

  dlm_sync u_sync_grant (
    .clk  (source1_domain),
    .rst_n(1'b1),
    .d    (grant),
    .q    (grant_seen)
  );

  always_ff @(posedge source1_domain) begin
    if (source1_step) begin
      on1 <= grant_seen;
    end
  end

  // GATES AND JOIN
  logic gated0;
  logic gated1;

  // In shift the first gate is held open by its test enable and the second
  // is shut, so the output carries exactly one scan clock path.
  dlm_clk_gate u_gate0 (
    .clk        (source0),
    .enable     (on0),
    .test_enable(scan_mode),
    .gated_clk  (gated0)
  );

  dlm_clk_gate u_gate1 (
    .clk        (source1),
    .enable     (on1 && !scan_mode),
    .test_enable(1'b0),
    .gated_clk  (gated1)
  );

  // both gated clocks rest low, so an OR joins them
  sg13g2_or2_2 u_join (
    .A(gated0),
    .B(gated1),
    .X(clk_out)
  );

endmodule
