Release 1.3.1: choosing the spares
==================================

These runs decided the netlist edits and the spares of release 1.3.1 (ECO
of release 1.3.1). Each ran ``make eco-layout THREADS=8`` on release 1.3's
final database, rebuilt in ``build/flow`` (its DEF is byte-identical to the
release run's of commit 257e9b4), and each took under two minutes. The
figures of the stage are from our own extraction, with the six scenes (g, x
and shift at slow and fast) loaded in one session; sign-off decides.

Edit list
---------

``scripts/eco_edits.py`` found every net by query and proved each select
by its truth table (30 s):

::

    field D _05651_
    field clock u_regs.u_gate_bin_shift.u_cell_part1_leaf_clock (2 sinks, driven by u_regs.u_gate_bin_shift.u_cell_part1_leaf), reset tie net5959
    read-back: select _05047_, answer D _05453_
    record: valid u_latency.result_valid, inverted _02819_ (2 record loads), histogram not offered _02820_, drop gate _31782_
    ID: select _04873_, prdata[0] D _04820_

The read-back select is exactly the decode cycle of a BIN_SHIFT access
(``op_state`` 1, ``op_word[5:0]`` 0x12), and the ID select exactly psel in
the APB end's idle state with ``apb_paddr[15:2]`` zero. The other leaf of
the BIN_SHIFT gate holds 8 sinks, the fanout limit, so the field register
takes the leaf with 2.

Trials
------

==  ====================================================  ============  ==============================
#   Edits and choice                                      Spare         Outcome
                                                          coverage
==  ====================================================  ============  ==============================
1   three muxes and an inverter (edit list only)          1,532 cells   not laid out (review E1)
                                                          beyond reach
2   NAND2, NOR2 and inverters, one of a kind from a       pass          clean route; the field register
    group, each near the centre of its whole edit;                      116 um from its edit's centre,
    record gating from the histogram valid                              its clock leaf from 25 to
                                                                        206 um; the histogram valid net
                                                                        from 327 to 1,187 um
3   as 2, each spare near the cells that it joins         pass          clock leaf 119 um; histogram
                                                                        valid net still 1,043 um
4   as 3, record gating from the histogram gate's own     pass          chosen
    output and ``result_valid``, both beside the result
    registers
==  ====================================================  ============  ==============================

The histogram valid is made by an inv_1 in the statistics channel, 440 um
north of the result registers, so a load beside the record FIFO stretched
its whole net. Trial 4 takes the complement from the gate beside the
result registers instead, and the field register lies beside its clock leaf
and D driver from trial 3 on. Every changed path kept 1.899 ns of setup
slack or more in G at slow in trials 2 to 4.

Spares of trial 4, the change:

=====================  =======================  ======================  ==========
Cell                   Spare                    Edit                    Distance
=====================  =======================  ======================  ==========
field register         spare_035_sdfrbpq_1_0    field register          125.9 um
NAND2(select, field)   spare_035_nand2_1_0      read-back               75.4 um
NOT old D              spare_027_inv_1_0        read-back               69.2 um
NAND2 of the two       spare_027_nand2_1_1      read-back               83.1 um
NAND2(field, hist n)   spare_028_nand2_1_0      record                  195.6 um
NAND2(valid, above)    spare_020_nand2_1_0      record                  104.8 um
NOT not offered        spare_028_inv_1_1        record                  96.0 um
NOR2(old D, select)    spare_019_nor2_1_1       ID bit 0                102.1 um
NOT of it              spare_019_inv_1_0        ID bit 0                68.8 um
=====================  =======================  ======================  ==========

The distance is from the centre of the cells that the spare joins, along x
plus y. Every cell of the design still lies within 170 um of a free spare
of each kind (farthest 161.9 um, an XNOR, as in release 1.3). The second
NAND2 of the record came from group 020, since group 028 gave its first.

Timing of the changed paths
---------------------------

Worst setup and hold slack in ns through each used spare, from the stage's
log of trial 4:

=====================  ============  ============  ============  ============  ============  ============
Spare                  g slow        g fast        x slow        x fast        shift slow    shift fast
=====================  ============  ============  ============  ============  ============  ============
field register         4.015/1.091   6.265/0.409   8.671/1.091   10.921/0.409  35.055/1.091  37.305/0.409
NAND2(select, field)   3.977/1.091   6.209/0.409   8.633/1.091   10.865/0.409  35.017/1.091  37.249/0.409
NOT old D              2.420/1.052   5.597/0.403   7.076/1.052   10.253/0.403  33.459/1.052  36.637/0.403
NAND2 of the two       2.420/1.052   5.597/0.403   7.076/1.052   10.253/0.403  33.459/1.052  36.637/0.403
NAND2(field, hist n)   3.381/1.938   6.000/0.739   8.037/1.938   10.656/0.739  34.421/1.938  37.040/0.739
NAND2(valid, above)    3.381/1.586   6.000/0.607   8.037/1.586   10.656/0.607  34.421/1.586  37.040/0.607
NOT not offered        4.198/1.743   6.336/0.670   8.854/1.743   10.992/0.670  35.238/1.743  37.376/0.670
NOR2(old D, select)    6.319/1.127   7.321/0.430   11.119/1.127  12.121/0.430  35.614/1.069  37.495/0.354
NOT of it              6.319/1.127   7.321/0.430   11.119/1.127  12.121/0.430  35.614/1.069  37.495/0.354
=====================  ============  ============  ============  ============  ============  ============

The worst slack of every scene was the same before and after the change
(G slow setup 0.207 ns and hold 0.206 ns on our extraction), and the
change added no slew, load or fanout miss. The field register's clock
arrives 1.478 ns after the reference pin in G at slow on our extraction,
inside the core tree's 1.138 to 1.715 ns.

Layers
------

The router left Cont, GatPoly, Activ and TopVia1 upward unchanged, but the
change differs from release 1.3 in every signal layer, Metal1 to Metal5
and Via1 to Via4 (``make eco-layers``). The nets that lose or gain a pin
are routed again whole, and two of them, the inverted ``result_valid`` and
the histogram gate's output, had Metal4 and Metal5 segments in release 1.3,
so no choice of spares could leave those masks alone. Keeping them would
need the router to trim an existing wire in place, which our flow does not
do.

Picture
-------

.. image:: eco_release_1_3_1.png

The region of the change (``make eco-picture``, generated from the ECO's
DEF): used spares red, other spares pink, the touched nets' wires coloured
by layer (Metal1 green, Metal2 blue, Metal3 brown, Metal4 purple, Metal5
orange).
