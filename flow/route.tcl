source flow/common.tcl

open_stage 8_cts {g x shift} {slow fast}
read_estimates
read_constraints_again {g x shift}
set db    [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# MEMORY ANTENNAS
# The memories' LEF has no antenna values, so the router cannot see the
# gates behind their inputs or the gates that their outputs drive. Each
# such pin gets a diode beside it before routing. An input held by a tie
# cell gets none: the tie's own diffusion is on its net, and its wire is
# short.
proc held_by_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

set diode_master [$db findMaster $antenna_cell]
set diodes 0
proc add_diode {net x y} {
  global diode_master diodes
  set diode [odb::dbInst_create [ord::get_db_block] $diode_master memory_antenna_$diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held
  incr diodes
}

foreach macro [macros_like u_*] {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      if {[held_by_tie $net]} continue
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "memory antenna diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
global_route -congestion_iterations 100 -congestion_report_file $build/9_route.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
set_opt_config -area_per_period $area_per_period
repair_design -cap_margin $load_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Setup beyond recover_margin goes back into area, then hold is mended
# again.
repair_timing -recover_power 100 -setup_margin $recover_margin
repair_timing -hold -hold_margin $hold_margin
source flow/ties.tcl
settle_ties
detailed_placement
global_route -end_incremental -congestion_report_file $build/9_route.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ANTENNAS AND FILL
repair_antennas $antenna_cell -ratio_margin $antenna_margin
filler_placement $fill_cells
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $build/9_route.drc.rpt -verbose 1
check_antennas
hook route

save_stage 9_route
write_verilog $build/9_route.v
