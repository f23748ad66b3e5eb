# KIT
# Cells come from the flow platform's views, which sign-off reads too; the
# memories from the kit.
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef   $platform/lef/sg13g2_tech.lef
set cell_lef   $platform/lef/sg13g2_stdcell.lef
set macro_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set site       CoreSite
set threads    8

# FLOORPLAN
# Core at 52% for 0.708 mm2 of cells with scan flops and 1.094 mm2 of
# macros, at 1.6:1 (runs/floorplan_outline.rst); frozen with the RTL.
set core_width      2364.0
set core_height     1478.0
set core_margin     {10.08 11.34}  ;# die edge to core in x and y, on the site and row grids
set utilization     0.52      ;# (cells + macros) / (core - keep-out)
set utilization_tolerance 0.03  ;# placed, with repair buffers and ties
set outline_tolerance 0.005     ;# at the first floorplan, cells with scan flops
set keepout_size    {200.0 150.0}  ;# centred on the south edge of the die
set bank_channel    120.0     ;# between the banks of a pending pair
set row_channel     160.0     ;# between histogram and statistics rows, for both pipelines
set macro_gap       40.0      ;# least channel between macros and to the keep-out
set row_gap         80.0      ;# between the two macros of the histogram and statistics rows
set mouth_depth     20.0      ;# soft blockage at the open ends of a channel
set macro_halo      3.0       ;# cells clear of the memories' n-well by NW.b1's 1.8 um
set tie_separation  1.0
set tie_loads       8         ;# the kit's fanout limit
set tie_reach       30.0      ;# um along x plus y from a group's first load to the others
set tie_distance 45.0  ;# um along x plus y from a tie cell to each load: the reach and the legalizer's largest moves (14 um)
set unit_fanout_limit 24     ;# nets above it give no vote on a cell's unit

# PINS
set pin_file        flow/dlm.pins
set pin_layers      {west Metal3 east Metal3 north Metal4}
set pin_pitch       {west 8.4 east 5.88 north 9.6}
set north_pin_start 200.0     ;# scan pins west of the histogram row

# CLOCK TRUNK
set trunk_cell      sg13g2_buf_16
set trunk_spacing   800.0
set tap_spacing     400.0
set trunk_layer     Metal5
set mux_column      25.0      ;# distance of the clock muxes from the west edge

# CLOCK TREES
set sink_buffer     sg13g2_buf_4   ;# drives the flops beside the mux gates
set divider_cell    sg13g2_sdfrbpq_2
set split_buffer    sg13g2_buf_8   ;# parts the loads of a tree root over the fanout limit
set core_tree_buffer sg13g2_buf_16 ;# every stage of the core trees
set gate_buffer     sg13g2_buf_8   ;# drives the registers behind a clock gate
set balance_buffer  sg13g2_buf_2
set balance_step    0.12      ;# about one balance buffer at the slow corner, ns
set tree_skew       0.4       ;# of the 0.6 ns allowed, the rest for routing and corners
set root_reach      100.0     ;# um along x plus y from the statistics gap to the rows tree's root
set hold_margin     0.1       ;# the memories' input hold needs it
set setup_margin    0.1       ;# on estimates with propagated clocks
set area_per_period 0.3      ;# percent of area that 1% of period is worth in the repairs
set recover_margin  0.35      ;# setup kept on global routes when cells are sized down for area
set eco_setup_margin 0.37    ;# the G target of 0.25 ns and 0.12 ns, the largest endpoint gap to sign-off (trial 13)
set eco_hold_margin 0.09     ;# the hold target of 0.05 ns and 0.04 ns, the largest hold gap at fast (trial 13)
set x_setup_target 0.90     ;# in x, in our extraction; sign-off has read x 0.04 to 0.06 ns higher
set load_margin     20        ;# percent of each capacitance limit, for the estimates before routing
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}  ;# sign-off's C_UNIT at each corner

# ROUTING
set signal_layers   {Metal1 Metal5}
set layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set antenna_cell    sg13g2_antennanp
set antenna_margin  10        ;# percent kept below the allowed ratios
set signoff_parasitics build/signoff/dlm/parasitics
set fill_cells      {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}  ;# no decap, which breaks M1.b
set supply_layers   {Metal1 Metal5 TopMetal1}

# POWER GRID
set rail_width      0.44
set strap_width     {Metal5 1.2 TopMetal1 2.2}
set strap_pitch     {Metal5 75.6 TopMetal1 75.6}
set strap_offset    {Metal5 16.31 TopMetal1 13.6}  ;# Metal5 midway between rails, narrow enough to clear their via stacks

# SCAN
set scan_flop       sg13g2_sdfrbpq_1
set lockup_latch    sg13g2_dllrq_1
set scan_chains     8
set chain_balance   0.05
set tie_high        sg13g2_tiehi

# PLACEMENT
set place_density   0.62
set place_seed      1
set mux_reach       100.0     ;# um along x plus y from a reference mux to the registers it clocks
set port_buffer     sg13g2_buf_4
set wide_net_loads  64        ;# reset nets above it get a buffer tree, as scan_en does
set wide_net_slew   0.4
set tree_fanout     8         ;# the kit's fanout limit, clock nets included

# SPARE CELLS
# A group for a metal-only change: the design's scan flop, gates for a
# qualifying term, a select and a compare bit, inverters, buffers for a
# long net, and the tie cells that hold their inputs low, at most
# spare_tie_fanout loads each (doc/plan.rst, Spare cells).
set spare_group {sg13g2_sdfrbpq_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
                 sg13g2_mux2_1 1 sg13g2_xnor2_1 1 sg13g2_inv_1 2 sg13g2_buf_4 2}
set spare_tie         sg13g2_tielo
set spare_tie_fanout  8
set spare_group_width 24.0    ;# um, rows of the group
set spare_reach       170.0   ;# um along x plus y, from any cell to a spare of each kind
set spare_pitch       150.0   ;# um, lattice rows; the reach less room to step round obstacles
set spare_sample      10.0    ;# um along the rows, where the reach is tested
set spare_share       {1 5}   ;# percent of the design's standard-cell area, least and most

# PART
# dlm's figures stand above. Another part (flow/parts.mk) sets its own
# outline and memories in flow/part_NAME.tcl, read last.
set part [expr {[info exists ::env(DLM_PART)] ? $::env(DLM_PART) : "dlm"}]
if {$part ne "dlm"} { source flow/part_$part.tcl }

# LIBRARIES
# The cells' and the part's memories' timing at each corner.
set slow_libs  [concat [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
                  [lmap macro $macro_cells { string cat $kit/sg13g2_sram/lib/ ${macro} _slow_1p08V_125C.lib }]]
set typ_libs   [concat [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib] \
                  [lmap macro $macro_cells { string cat $kit/sg13g2_sram/lib/ ${macro} _typ_1p20V_25C.lib }]]
set fast_libs  [concat [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib] \
                  [lmap macro $macro_cells { string cat $kit/sg13g2_sram/lib/ ${macro} _fast_1p32V_m55C.lib }]]
