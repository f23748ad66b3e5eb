Equivalence of the placed netlist
=================================

``make equiv`` proves the placed netlist, with scan flops, chains,
lockup latches and repair buffers, against the RTL with scan held off.

The first job named no reset. It ran for four minutes and ended with no
answer (exit 2), suggesting the resets::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
  name the reset, which may be apb_rst_n=0, rst_n=0

The reference also held x where an index runs past an array, so an x of
the reference now takes any value, and both resets are held for eight
ticks at the start.

=================  ==============  =============
Job                Before          After
=================  ==============  =============
Resets named       none            rst_n, apb_rst_n
Reference x        free            don't care
Verdict            no answer       equivalent
Time               4 min           about 30 s
=================  ==============  =============

The proof holds scan_en and scan_mode at 0, so the shift path and the
lockup latches are not covered by it.
