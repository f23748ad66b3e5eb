source flow/common.tcl

# The stage starts from the routed design and its own extraction alone, so
# that the final layout follows from the committed files and never from
# what an earlier sign-off run left in the build folder.
open_stage 9_route {g x shift} {slow fast}
read_estimates
read_constraints_again {g x shift}
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# PARASITICS
# Our own extraction from the kit's rules, read at each corner as sign-off
# reads its own. A pass without edits writes the routed DEF again
# unchanged.
proc read_parasitics {} {
  global build platform
  set estimated {}
  dict for {name ohms} $::cut_resistance {
    set layer [[ord::get_db_tech] findLayer $name]
    dict set estimated $name [$layer getResistance]
    $layer setResistance $ohms
  }
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  dict for {name ohms} $estimated { [[ord::get_db_tech] findLayer $name] setResistance $ohms }
  read_extraction $build/10_eco.spef
}

proc report_state {} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# X TARGET
# The margins serve the G target. Where x misses its own target in our
# extraction (sign-off has read x 0.04 to 0.06 ns above it), the clocks of
# x carry the rest of that target as extra uncertainty, above the
# constraints' 3% of each period, while setup is judged and repaired. Hold
# is repaired on the constraints as written.
proc x_uncertainty {extra} {
  set_mode x
  foreach clock [all_clocks] {
    set_clock_uncertainty -setup [expr {0.03 * [get_property $clock period] + $extra}] $clock
  }
}

read_parasitics
set x_worst [tcl::mathfunc::min {*}[lmap scene {x_slow x_fast} { worst_slack -max -scene $scene }]]
set x_extra [expr {$x_worst < $x_setup_target ? $x_setup_target - $eco_setup_margin : 0.0}]
puts "eco: x setup [format %.3f $x_worst] against [format %.2f $x_setup_target]"
if {$x_extra > 0} { x_uncertainty $x_extra }
report_state
set misses [expr {[worst_slack -max] < $eco_setup_margin || [worst_slack -min] < $eco_hold_margin}]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: setup [format %.3f [worst_slack -max]], hold [format %.3f [worst_slack -min]], slew and load misses $limits"

# REPAIR
# Only a routed design that misses gets edits: new and resized cells are
# placed among the others, and only the nets that they touch are routed
# again. Setup keeps its margin for sign-off's extraction; hold on
# extracted wires is repaired where it misses alone.
if {$misses || $limits} {
  # In g and x scan_en is held low, and a scan flop ignores SCD while SCE
  # is low, so no path ends there. The scan hop into the tap tree, which
  # sizing cannot mend, would otherwise stop the repair at its slack.
  # Sign-off still times these paths.
  foreach scene_mode {g x} {
    set_mode $scene_mode
    set_false_path -to [get_pins */SCD]
  }

  remove_fillers
  global_route -start_incremental
  set_opt_config -area_per_period $area_per_period
  repair_design -cap_margin $load_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  if {$x_extra > 0} { x_uncertainty 0.0 }
  repair_timing -hold -hold_margin $eco_hold_margin

  # Hold buffers at a register's D pin delay its setup paths as well, so x
  # is judged again once hold is met. Setup repair keeps the hold buffers.
  set x_after [tcl::mathfunc::min {*}[lmap scene {x_slow x_fast} { worst_slack -max -scene $scene }]]
  puts "eco: x setup after hold repair [format %.3f $x_after]"
  if {$x_after < $x_setup_target} {
    x_uncertainty [expr {$x_setup_target - $eco_setup_margin}]
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
    x_uncertainty 0.0
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  source flow/ties.tcl
  settle_ties
  detailed_placement
  filler_placement $fill_cells
  global_route -end_incremental
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $build/10_eco.drc.rpt -verbose 1
  check_antennas
  global_connect
  hook route
  read_parasitics
  report_state
}

save_stage 10_eco
write_verilog $build/10_eco.v
