Clock mux handover
==================

The unit testbench ``tb/unit/clk_mux_tb.sv`` (``make unit-clk-mux``)
measures every high and low phase of tap_clk and core_clk through 16 mode
switches, four of them taken back in mid-handover, and through rst_n in
both modes, also 1 ns after the running edge. It fails on any phase
shorter than 3.2 ns (tap_clk) or 4.0 ns (core_clk).

To see it fail, a scratch copy of ``dlm_clk_mux`` let the first source
start without waiting for the second to be seen off::

  on0 <= !select0 && !grant;

That run ended with 16 short phases::

  ERROR: tb/unit/clk_mux_tb.sv:96: core_clk phase of 2.208 ns at 593.792 ns
  switches 16, tap_clk phases 1489 (shortest 0.608 ns), core_clk phases 1168 (shortest 0.608 ns)
  ERROR: tb/unit/clk_mux_tb.sv:230: CLKMUX FAIL: 16 short phases

With the RTL as committed every seed passes, and the shortest phases are
exactly 3.2 ns and 4.0 ns, the sources' own half periods.

Settling after rst_n
--------------------

The mux state has no asynchronous reset. While rst_n is low both muxes
hand over to ref_1g, from whatever state they are in. We counted ref_1g
cycles from rst_n (or from power-up) until both muxes pass ref_1g alone.

=============================  =========================
Start                          ref_1g cycles, worst seen
=============================  =========================
rst_n in g                     1
rst_n in x                     11
rst_n during a switch to x     12
power-up, 40 random states     13
=============================  =========================

A count along the handshake gives at most about 20 ref_1g cycles from any
state, which is the figure that the minimum length of rst_n has to cover.
