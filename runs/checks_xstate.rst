Outputs after reset in four states
==================================

``make check-xstate`` starts the whole design unknown, applies both resets
at their minimum lengths (rst_n 1 us, apb_rst_n 8 apb_clk cycles), releases
them and watches every output except scan_out, every 0.5 ns and at every
change, until the end of the run. The g run then reads ID and waits for the
core to answer. The x run also writes MODE, waits for the switch, and
asserts rst_n alone once more in x.

The clock muxes have no reset by design and settle from any two-state
start, so only they start from random two-state values drawn by the seed.
In the RTL that is the module ``dlm_clocks``. The netlist is flat, so the
same is done for its 37 sequential cells named ``u_clocks.*``. Everything
else starts unknown. The netlist runs on the kit's own cell models with
their timing off.

Results
-------

==========  =====  ============================================
Run         Mode   Result
==========  =====  ============================================
RTL         g      rec_data unknown from 1053.3 ns to the end
RTL         x      rec_data unknown from 1053.3 ns to the end
10_eco.v    g      rec_data unknown from 1053.3 ns to the end
10_eco.v    x      rec_data unknown from 1053.3 ns to the end
==========  =====  ============================================

apb_pready, apb_pslverr, apb_prdata, rec_valid and core_clk_out are known
from the release of the resets on, in both modes and through rst_n in x.
rec_data comes from the output register of the record FIFO, which has no
reset and is loaded only with a record, so it stays unknown while no
record has left. The check fails on it, and the fix belongs to the record
FIFO (a reset of the output register, or data forced to zero while
rec_valid is low). The placed netlist (``7_place.v``) gave the same result.
The four runs take about 18 s together on the routed netlist.

Bad case
--------

``make check-xstate-case`` cuts the cell that drives apb_pready from its
port (``tests/cases/xcheck_pready_floating.txt``). Every access then waits
for apb_pready in vain::

  apb_pready   unknown in 8186 samples from 1053.300 ns
  apb_pslverr  unknown in 8056 samples from 1110.000 ns
  apb_prdata   unknown in 8056 samples from 1110.000 ns
  rec_data     unknown in 8186 samples from 1053.300 ns
  XCHECK FAIL  netlist_g: mode g, 4 outputs unknown after reset, an access without apb_pready

Not covered
-----------

One seed has been run in each mode. Inputs are held at known values from
time 0, and the taps carry no traffic.
