source flow/common.tcl

open_stage 4_scan {g x}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal [join $signal_layers -]

# TIE CELLS
# Synthesis drives every constant pin from one tie cell, and most of them
# are the memories' mask and test pins inside the macro channels. Each
# load gets its own tie cell beside it, so that no constant crosses into
# a channel.
repair_tie_fanout -separation $tie_separation

# The placer weights nets by timing but leaves the netlist alone; buffering
# and sizing follow once the chains are stitched.
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed \
  -keep_resize_below_overflow 0

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 5_global_place
