# The spine of the core_clk trunk is routed on its own layer.
set spine [lmap net $::trunk_nets { if {![string match core_trunk_* $net]} continue; set net }]
set_net_routing -layers $::trunk_layer $spine
puts "trunk spine on $::trunk_layer: [llength $spine] nets"
