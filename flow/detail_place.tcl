source flow/common.tcl

open_stage 6_stitch {g x shift}
read_estimates
set_routing_layers -signal [join $signal_layers -]

# PORT BUFFERS
# Every port that switches meets a buffer of its own. The command leaves
# out the clock inputs, which meet their test muxes, and the constant
# ports, whose nets get theirs by hand.
buffer_ports
set block [ord::get_db_block]

# scan_clk is a clock in shift alone, so the command gives it a buffer as
# well; it goes again, and the tree builder buffers the long scan_clk
# wire to the APB test mux instead.
set scan_clock [[$block findBTerm scan_clk] getNet]
foreach iterm [$scan_clock getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_buf* [[$inst getMaster] getName]]} { remove_buffers [$inst getName] }
}
foreach port {scan_mode} {
  insert_buffer -buffer_cell $port_buffer -net [[$block findBTerm $port] getNet] -buffer_name ${port}_port \
    -net_name ${port}_buffered
}

# WIDE NETS
# scan_en and the reset nets reach thousands of pins. The repairs would
# string chains of slew buffers along them, so each gets a buffer tree
# from the tree builder first, within the fanout limit.
set wide_nets [list [[$block findBTerm scan_en] getNet]]
foreach net [$block getNets] {
  set resets [lmap iterm [$net getITerms] { if {[[$iterm getMTerm] getName] ne "RESET_B"} continue; set iterm }]
  if {[llength $resets] > $wide_net_loads} { lappend wide_nets $net }
}
set wide_nets [lmap net $wide_nets { $net getName }]
puts "buffer trees on: $wide_nets"
clock_tree_synthesis -clk_nets $wide_nets -sink_clustering_size $tree_fanout -max_slew $wide_net_slew \
  -apply_ndr none -no_timing
foreach scene_mode {g x shift} {
  set_mode $scene_mode
  unset_propagated_clock [all_clocks]
}

# DIVIDED CLOCK
# The divider's output is the divided reference of x. Before the trees
# stand the repairs see it as data, and could move the test mux behind
# buffers of the divider's feedback; they leave it alone from here on.
set divider [lindex [instances_like u_clocks.divider*] 0]
[[$divider findITerm Q] getNet] setDoNotTouch 1

# REPAIR
# Area is priced above the repairs' default in this and every later stage,
# since the release has a bound on cell area and setup to spare.
set_opt_config -area_per_period $area_per_period
estimate_parasitics -placement
repair_design -cap_margin $load_margin
repair_timing -setup -setup_margin 0.0
source flow/ties.tcl
settle_ties
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {fanout} > $build/7_place.timing.rpt

save_stage 7_place
write_verilog $build/7_place.v
