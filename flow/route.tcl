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
# The memories' LEF gives every signal pin its gate or diffusion area, so
# this repair covers their nets as it covers the cells'.
repair_antennas $antenna_cell -ratio_margin $antenna_margin
filler_placement $fill_cells
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $build/9_route.drc.rpt -verbose 1
check_antennas
hook route

save_stage 9_route
write_verilog $build/9_route.v
