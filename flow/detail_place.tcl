source flow/common.tcl

open_stage 6_stitch {g x}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal [join $signal_layers -]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {fanout} > $build/7_place.timing.rpt

save_stage 7_place
write_verilog $build/7_place.v
