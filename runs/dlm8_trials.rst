Derivative dlm8: trials
=======================

The trials took dlm8 (designs/dlm8.json, N_STREAMS = 8) from synthesis to
the routed and repaired layout with ``make eco PART=dlm8 THREADS=8``, one
change at a time, about four minutes a run. Each was judged with sign-off's
own timing on a configuration of the same limits without power
(``--only slack,electrical``) and with the clock tree check on that run's
extraction. After every flow change dlm was rebuilt beside it
(``make eco THREADS=8``): its synthesized netlist (sha256 388286e3...) and
final DEF (a15e1bc4...) stayed byte for byte those of release 1.4's
release run.

.. image:: dlm8_layout.png

dlm8's placement as ``make picture PART=dlm8`` draws it for the current
release (release 1.6, whose RTL differs from trial 7's by the two repairs
of that release): macros grey, standard cells blue, spare cell groups red.

========  ===============================================  ==========  ==========  ========  ==============
Trial     Change against the one before                    Setup G     Setup X     Hold      core_clk in X,
                                                           slow (ns)   slow (ns)   (ns)      slow (ns)
========  ===============================================  ==========  ==========  ========  ==============
1         dlm's flow on dlm8's outline and memories        +0.460      +0.980      +0.116    2.955
2         mux registers back beside the muxes              (hold       -           -         2.903 (flow)
                                                           -0.75)
3         the divided clock's net dont_touch               +0.641      -           +0.118    2.649
4         a tap near the east edge                         +0.463      -           +0.119    2.628
5         the rows tree's root at the statistics gap       +0.590      +0.800      +0.116    2.547
6         the ECO aims x at 0.90 ns before hold repair     as 5        as 5        as 5      as 5
7         the ECO judges x again after hold repair         +0.590      +0.948      +0.122    2.547
========  ===============================================  ==========  ==========  ========  ==============

Dashes are figures that were not read on that trial. The insertion is the
latest core_clk sink in X at slow on sign-off's extraction, except trial
2's, read on the flow's own.

Insertion of core_clk in X
--------------------------

Trial 1 met every target but this one (goal 2.60 ns, limit 2.7 ns). The
trace to the latest sink showed the X path 0.33 ns late before it reached
the trunk: ``u_test_2g5/X`` drove 110 fF at a slew of 0.36 ns. The 22
registers that the reference muxes clock directly (the muxes' handshakes
and synchronizers) stood at x = 1,180 to 1,240 um, where their data
inputs from the core had pulled them, while the muxes stand at the west
edge; on dlm they stand within 69 um. After global placement they now go
back onto their mux when farther than 100 um.

Trial 2 then missed hold by 0.75 ns from ``u_clocks.divider`` to
``u_core_mux.on1``, and the X path was still slow: the placement repair
had moved the test mux of the divided clock behind two inverters of the
divider's feedback (0.34 ns), so the tree builder's split of the divider's
loads found the mux elsewhere. The divided clock's net is dont_touch from
placement on.

Trials 3 to 5 read the subtrees' latest arrivals. The rows branch was
0.11 ns later than dlm's and every other subtree was balanced up to it:
the tree builder had stood the rows tree's root 228 um east of the
statistics gap and 146 um into the channel, and the branch wire drove
117 fF against dlm's 57 fF. Trial 4 added a tap near the east edge, since
the last tap of the lattice stood 369 um from it (21 ps); trial 5 put the
root at the gap's top (81 ps)::

  ROW x     slow  core_clk    3845   12     2.108     2.547   0.439  ok

X setup
-------

Trial 5 met the insertion but left X at +0.800 ns against its +0.90 ns
target, on the time counter::

  setup/x/slow_1p08V_125C  0.79993 ns, u_timebase.time_now[4]$_DFF_PP0_/Q to u_timebase.time_now[37]$_DFF_PP0_/D

The ECO stage's hold repair had put two buffers (0.21 ns) on
``time_now[37]/D`` for a hold path of shift from the time load register.
Trial 6 judged x before hold repair, where it read 0.966 ns, so it changed
nothing. Trial 7 judges x again after hold repair and repairs setup with
the rest of the X target as extra uncertainty on the clocks of x, keeping
the hold buffers. On dlm x reads 0.914 ns there and the step does not run.

Trial 7 with the whole sign-off
-------------------------------

``make signoff PART=dlm8 THREADS=8`` on trial 7 passed every check of the
command but the record (no dlm8 row yet): power 52.083 mW in the G window,
cell area 774,560 um2, mutants and coverage as in the release record. The
own checks passed but the delayed mode switch, which fails as dlm's does
(tap_clk low 3.106 ns at slow, 3.161 ns at fast; core_clk low 3.900 ns),
and is listed in signoff/pending. The flow's worst setup was within 2 ps
(G) and 38 ps (X) of sign-off's. ``make handoff check-views PART=dlm8``
built the views in build/dlm8/handoff and passed, and its cases failed as
they must.

Bench
-----

The release 1.4 bench and the changed one were built with the same flags
and run on dlm: all 12 logs were byte-equal but for the simulator's own
trailer lines (path, line and wall time of ``$finish``). A trace of every
APB access, record, reset edge and tap pin change was equal in all 12 runs
as well. On dlm8 the release 1.4 bench fails the workload run on latency
bins 22 and 23 of stream 11 and the X run on stream 9, as D1 says; the
changed bench passes all 12 runs in both simulators.

What was not done: trial 2's setup and the X figures of trials 2 to 4 were
not read.
