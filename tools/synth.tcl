# Synthesis of the engine by gatesyn, at the slow corner.
set out      $env(DLM_SYNTH_OUT)
set kit      $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set corner   slow_1p08V_125C

read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro $env(DLM_MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $env(DLM_MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

set_thread_count $env(DLM_THREADS)

# CELLS
# Scan flops replace every flop after the floorplan; the swap and the
# lockup latches need these masters, and the clock gates come from the RTL.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# REGISTERS
# Registers keep their names and polarity, so that the equivalence proof
# and the sign-off check against the RTL pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The part's defines (NAME=VALUE) from its design file, none for dlm.
set defines {}
foreach define $env(DLM_DEFINES) { lappend defines -define $define }
read_rtl -top dlm {*}$defines {*}$env(DLM_RTL_FILES)

# CONSTRAINTS
# The main mode's constraints, with the tap clock held to the period of x
# mode: tap_clk runs at 6.4 ns there and at 8.0 ns in g.
read_sdc -read_dir /opt/signoff $env(DLM_SDC)
set_clock_uncertainty -setup [expr {8.0 - 6.4 + 0.192}] [get_clocks tap_clk]

# KIT CELLS OF THE RTL
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.rpt
write_netlist $out/dlm.v
