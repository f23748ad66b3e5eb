source flow/common.tcl

open_stage 8_cts {g x shift} {slow fast}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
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
# such pin gets a diode beside it before routing.
set diode_master [$db findMaster $antenna_cell]
set diodes 0
proc add_diode {net x y} {
  global diode_master diodes
  set diode [odb::dbInst_create [ord::get_db_block] $diode_master memory_antenna_$diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}

foreach macro [macros_like u_*] {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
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
repair_design -cap_margin $load_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
