source flow/common.tcl

# The stage starts from the routed design, or, where sign-off's last run
# judged the ECO stage's own result and that result grew from the present
# routed design, from that result and its parasitics, as one more round.
proc file_hash {path} {
  if {![file exists $path]} { return "" }
  lindex [exec sha256sum $path] 0
}

set routed [file_hash $build/9_route.def]
set grown_from ""
if {[file exists $build/10_eco.base]} {
  set handle [open $build/10_eco.base]
  set grown_from [string trim [read $handle]]
  close $handle
}
set base 9_route
if {$grown_from eq $routed && [judged_by_signoff $build/10_eco.def]} { set base 10_eco }
puts "eco: from $base"
open_stage $base {g x shift} {slow fast}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_constraints_again {g x shift}
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# PARASITICS
# Sign-off's extraction of each corner where its run judged this very
# layout, else our own from the kit's rules. A pass without edits writes
# the routed DEF again unchanged, so the run's record of the final DEF
# tells whether its parasitics belong to this layout.
proc read_parasitics {{own 0}} {
  global signoff_parasitics build platform base
  set found 0
  foreach corner [expr {$own || ![judged_by_signoff $build/$base.def] ? {} : {slow fast}}] {
    set files [glob -nocomplain $signoff_parasitics/${corner}*.spef]
    if {![llength $files]} continue
    foreach scene_mode {g x shift} {
      read_spef -corner ${scene_mode}_$corner [lindex $files 0]
    }
    incr found
  }
  if {$found == 2} {
    puts "parasitics from sign-off"
    return
  }
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $build/10_eco.spef
  read_spef $build/10_eco.spef
  puts "parasitics from our own extraction"
}

proc report_state {} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

read_parasitics
report_state
set misses [expr {[worst_slack -max] < $setup_margin || [worst_slack -min] < 0.0}]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: setup [format %.3f [worst_slack -max]], hold [format %.3f [worst_slack -min]], slew and load misses $limits"

# REPAIR
# Only a routed design that misses gets edits: new and resized cells are
# placed among the others, and only the nets that they touch are routed
# again. Setup keeps its margin for sign-off's extraction; hold on
# extracted wires is repaired where it misses alone.
if {$misses || $limits} {
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin 0.0
  detailed_placement
  filler_placement $fill_cells
  global_route -end_incremental
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $build/10_eco.drc.rpt -verbose 1
  check_antennas
  global_connect
  hook route
  read_parasitics 1
  report_state
}

save_stage 10_eco
set handle [open $build/10_eco.base w]
puts $handle $routed
close $handle
write_verilog $build/10_eco.v
