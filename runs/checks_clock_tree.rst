Clock skew and insertion
========================

``make check-clock-tree`` reads the layout in OpenROAD once for each mode
(g, x) and corner (slow, fast), with the mode's constraints and propagated
clocks, and takes the rising arrival at every sink of tap_clk and core_clk:
register clock pins and the clock pins of the memories that the clock
reaches. Clock gates are part of the tree. Skew is the latest minus the
earliest arrival (limit 0.6 ns) and insertion the latest arrival, counted
from the reference pin through the test mux, the divider in x and the
glitch-free mux (limit 2.7 ns). The 5% derates of the constraints are set
to one, so that the figures are the tree's own.

The parasitics are the sign-off run's SPEF of each corner when it is newer
than the layout, else the stage's own SPEF beside its DEF. A routed layout
without either is extracted in the script with the flow platform's nominal
rules, and a placed one gets an estimate from placement, which serves only
while the tree is being built.

Results
-------

On the routed layout after the repair stage (``build/flow/10_eco.def``),
with the sign-off run's SPEF of each corner:

=====  ======  ========  =====  ====  ========  =======  =======
Mode   Corner  Domain    Sinks  SRAM  First ns  Last ns  Skew ns
=====  ======  ========  =====  ====  ========  =======  =======
g      slow    tap_clk   3640   0     1.712     1.862    0.150
g      slow    core_clk  4724   12    1.606     2.059    0.453
g      fast    tap_clk   3640   0     0.723     0.807    0.084
g      fast    core_clk  4724   12    0.707     0.922    0.215
x      slow    tap_clk   3640   0     1.705     1.855    0.150
x      slow    core_clk  4724   12    2.169     2.621    0.453
x      fast    tap_clk   3640   0     0.720     0.804    0.084
x      fast    core_clk  4724   12    0.934     1.150    0.215
=====  ======  ========  =====  ====  ========  =======  =======

::

  CLOCK PASS  skew within 0.6 ns and insertion within 2.7 ns in g and x at slow and fast

The closest margin is the core insertion in x at slow, 2.621 ns against
2.7 ns, which includes the divider. The earliest core sinks are memory
clock pins and the latest are register pins far out on the trunk. With the
stage's own SPEF at both corners the same layout gave 2.565 ns and a core
skew of 0.458 ns. The four runs take about a minute.

The first clock tree database (``8_cts.def``, parasitics estimated from
placement) had failed on the core tree at slow:

========================  =============  =============
Figure                    First tree     10_eco
========================  =============  =============
core skew, slow           0.778 ns       0.458 ns
core insertion, x, slow   2.990 ns       2.565 ns
tap skew, slow            0.589 ns       0.152 ns
========================  =============  =============

Bad case
--------

``make check-clock-tree-case`` inserts four sg13g2_dlygate4sd3_1 in front
of port A's clock of one statistics memory in a copy of the layout
(``tests/cases/clock_tree_sram_delay.tcl``). That memory pin is then the
latest core sink in every mode and corner, and the core tree fails at fast
too. On ``10_eco.def``, extracted with the platform's rules::

  g     slow  core_clk    4724   12     1.234     3.620   2.386  OVER
  g     fast  core_clk    4724   12     0.530     1.566   1.035  OVER
      latest   u_stats.u_ram[0].g_256.u_macro/A_CLK
  CLOCK FAIL  skew over 0.6 ns or insertion over 2.7 ns, or a run that did not finish

Not covered
-----------

Only rising edges are measured. The lockup latches and the latches inside
the clock gates are not counted as sinks, and neither is core_clk_out at
its port, whose timing is the record port's budget in sign-off. With a
margin of 79 ps on core insertion in x at slow, any change of the trunk or
of the divider's placement needs this check again.
