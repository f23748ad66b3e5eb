Mode switches on the netlist
============================

``make check-modeswitch`` runs the netlist through 16 switches between g
and x, each a MODE write over APB, 2 to 4 us apart, with traffic on all
four taps. Taps 0 and 1 are ingress and taps 2 and 3 egress, and each
egress tap repeats every frame of its ingress tap about 200 ns later, in
the format of the mode in use. Every high and low phase of tap_clk and
core_clk is measured at the output of its mux join cell, and of
core_clk_out at the port. After the switches, MODE is set to x once more
and rst_n is asserted for 1 us, with core_clk_out watched through the
handover to ref_1g and back.

A frame is in flight when any of its bytes, or the three tap cycles after
its last one, falls between a MODE write and four tap cycles after STATUS
shows the switch done. No frame starts in that window. The check passes
when no phase is shorter than half the faster input's period (3.2 ns on
tap_clk, 4.0 ns on core_clk and core_clk_out) and when the events that the
core counts (INGRESS_EVENTS, EGRESS_EVENTS) fall short of the frames sent
by no more than the frames in flight. Records on the record port must equal
MATCHES, matches must cover every pair clear of the switches, and
FIFO_DROPS, RECORD_DROPS, UNTRACKED and the MODE_SWITCHES count must agree.

The four-state simulator runs the netlist on the kit's cell models without
delays, with the clock mux cells started from random two-state values as in
the reset check.

Results
-------

On the routed netlist after the repair stage (``build/flow/10_eco.v``),
seed 1, in about 40 s (28 s on the placed netlist, which gave the same
figures):

========  ====  =========  =======  ====
Role      Sent  In flight  Counted  Lost
========  ====  =========  =======  ====
ingress   321   20         310      11
egress    321   17         315      6
========  ====  =========  =======  ====

::

  pairs clear of switches 284, matches 304, records 304, fifo drops 0, record drops 0, untracked 0
  tap_clk phases 18986, shortest 3.200 ns (limit 3.2)
  core_clk phases 14206, shortest 4.000 ns (limit 4.0)
  core_clk_out phases through rst_n in x 716, shortest 4.000 ns (limit 4.0)
  MODESWITCH PASS  16 switches, shortest tap_clk 3.200 ns, core_clk 4.000 ns, core_clk_out 4.000 ns

The shortest phases are the sources' own half periods, as the clock mux
unit test found on the RTL. Two more seeds, which move the references'
phases and the times of the switches, also passed:

====  ============  ===========  ====================
Seed  Ingress lost  Egress lost  Shortest tap / core
====  ============  ===========  ====================
1     11 of 20      6 of 17      3.200 / 4.000 ns
2     8 of 16       11 of 16     3.200 / 4.000 ns
3     9 of 14       10 of 19     3.200 / 4.000 ns
====  ============  ===========  ====================

Each "lost" figure is out of the frames in flight at the switches.

Bad case
--------

``make check-modeswitch-case`` ties the enable of the tap mux's ref_2g5
gate high (``tests/cases/modeswitch_gate_open.txt``), so in g the join
passes both references::

  ERROR: tap_clk low phase of 1.775 ns at 1057.792 ns
  ERROR: tap_clk low phase of 0.175 ns at 1081.792 ns
  MODESWITCH FAIL  4731 short or unknown phases, 0 event checks failed

Zero-delay run on the present bench
-----------------------------------

The bench now also measures one leaf register clock pin on each tree
(``g_tap[3].u_tap.rxd_q[0]`` on the tap tree, ``u_record.rec_valid`` on the
core tree) and gives each switch a new phase offset between the references:
before each switch the reference about to be selected gets one longer high
phase while it is still gated off. On the layout of commit 6eae2f6 (final
DEF 355448dd), seed 1::

  role       sent in flight counted  lost
  ingress     325        21     317     8
  egress      325        19     313    12
  point           phases      high       low  handover  limit
  tap_clk          18712     3.200     3.200     3.200    3.2
  core_clk         14012     4.000     4.000     4.000    4.0
  core_clk_out     14012     4.000     4.000     4.000    4.0
  tap_clk leaf     18712     3.200     3.200     3.200    3.2
  core_clk leaf    14012     4.000     4.000     4.000    4.0
  MODESWITCH PASS  16 switches, shortest tap_clk 3.200 ns, core_clk 4.000 ns, core_clk_out 4.000 ns, leaves 3.200 and 4.000 ns

With the layout's delays
------------------------

``make check-modeswitch-sdf`` runs the same bench on the routed netlist
with SDF written from the sign-off run's extraction (``scripts/write_sdf.tcl``,
the kit's Liberty of the corner), with the late delays at the slow corner
and the early delays at the fast corner, seeds 1 to 3 at each, and the
cells' timing checks on. After the first release of rst_n only the first
stage of a synchronizer may violate a timing check. The SDF is taken only
when the layout that sign-off exported matches the flow's last DEF. Each
run takes 8 to 13 s.

Shortest phases in ns on the same layout (equal for all three seeds; the
handover column is the shortest phase inside a switch or the rst_n
handover):

==============  =====  =====  ========  =====  =====  ========  =====
Point           slow                    fast                    limit
--------------  ----------------------  ----------------------  -----
\               high   low    handover  high   low    handover
==============  =====  =====  ========  =====  =====  ========  =====
tap_clk mux     3.297  3.103  3.103     3.238  3.162  3.162     3.2
core_clk mux    4.099  3.901  3.901     4.040  3.960  3.960     4.0
core_clk_out    4.109  3.891  3.891     4.051  3.949  3.949     4.0
tap_clk leaf    3.256  3.144  3.144     3.226  3.174  3.174     3.2
core_clk leaf   4.102  3.898  3.898     4.052  3.948  3.948     4.0
==============  =====  =====  ========  =====  =====  ========  =====

Every run ends ``MODESWITCH FAIL``, for example at the fast corner, seed 2::

  MODESWITCH FAIL  23494 short or unknown phases (2607 in a handover), 0 event checks failed
  timing checks: 120 violations, 0 after the first reset off a synchronizer first stage

The short phases are the steady running of the faster clock of each tree
(ref_2g5 on tap_clk in X, ref_1g on core_clk in G), not pulses made by a
switch. The references are driven at exactly 50% duty, and the cells of the
clock path rise more slowly than they fall, so the high phase grows and the
low phase shrinks by the same amount: 0.097 ns at the tap mux join at slow.
A phase inside a switch or the rst_n handover is never shorter than the
steady one. The specification's limit is exactly half the input period, so
it can be met only by a path with no duty-cycle distortion at all, which no
buffered clock path has. We read the limit as aimed at pulses made by the
switch, which the delayed run shows none of, but the check keeps the limit
as written and fails; the item stands in ``signoff/pending``.

No event was lost beyond frames in flight in any run:

============  ======================  ======================
Run           ingress sent/flight/    egress sent/flight/
              counted/lost            counted/lost
============  ======================  ======================
slow, seed 1  302 / 24 / 292 / 10     302 / 20 / 293 / 9
slow, seed 2  325 / 19 / 315 / 10     325 / 18 / 319 / 6
slow, seed 3  314 / 16 / 306 / 8      314 / 15 / 303 / 11
fast, seed 1  297 / 19 / 289 / 8      297 / 18 / 286 / 11
fast, seed 2  319 / 17 / 311 / 8      319 / 18 / 311 / 8
fast, seed 3  309 / 13 / 303 / 6      309 / 14 / 302 / 7
============  ======================  ======================

Records equal matches, drops and untracked events are 0, MODE_SWITCHES is
16, and the muxes return to X after rst_n in every run.

The simulator cannot start the clock mux flops from random two-state values
when it reads SDF (its message is in the tool notes), so the bench forces each mux flop's data input (the cell
model's internal ``int_fwire_d``) to a value that the seed draws for the
first 500 ns and then releases it. That ties the bench to a net name inside
the kit's cell model. The memories take their clock-to-output delays from
the SDF (512 entries), but not their per-bit conditional setup and hold
checks (9,213 entries not applied), so their input timing is not checked in
these runs.

``make check-modeswitch-sdf-case`` holds the tap mux's ref_2g5 gate open
with delays at the slow corner. It fails with tap_clk phases down to
0.131 ns at the mux and 0.268 ns at the leaf, and 28 ingress and 29 egress
events lost against 21 and 20 in flight.

Scan shift with delays
----------------------

``make check-scan-sdf`` shifts all 8 chains with the fast corner's early
delays and timing checks on: 0 timing check violations, every chain shifts
its stitched length (1,065 to 1,066), in 22 s. Its bad case
(``tests/cases/scan_hold_clock_late.sdf``, one chain flop's clock 2 ns late)
fails with "chain 4 shifts 1064 bits, stitched 1065".

Not covered
-----------

The zero-delay run gives a phase as the time between the references' edges
as the gates pass them, and the tree buffers only pass it on; the delayed
runs above cover cell and wire delays. ``make check-modeswitch`` runs seed 1;
seeds 2 and 3 were run by hand (``MODESWITCH_SEED=2``).
