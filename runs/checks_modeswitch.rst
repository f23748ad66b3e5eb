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

Not covered
-----------

The netlist runs without delays, so a phase is the time between the
references' edges as the gates pass them, with no cell or wire delay, and
the tree buffers only pass it on. ``make check-modeswitch`` runs seed 1;
seeds 2 and 3 were run by hand (``MODESWITCH_SEED=2``).
