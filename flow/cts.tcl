source flow/common.tcl

open_stage 7_place {g x shift} {slow fast}

# The trees are built on the platform's typical values: at the slow scale
# the tree builder bought larger stages for its slew aim at the registers,
# 0.9 mW of clock power at trial 14's placement, where sign-off judges
# clock slew at typical. The repairs after the trees take the corner scale.
read_estimates 0
set_routing_layers -signal [join $signal_layers -]
set db    [ord::get_db]
set block [ord::get_db_block]

# CORE TRUNK TAPS
# Every core_clk sink moves from the root net to the trunk: sinks in a
# macro channel to the branch of that channel, the rest to the nearest tap.
set taps {}
foreach tap [instances_like core_tap_*] {
  lassign [$tap getLocation] x y
  lappend taps [list $x $y [[$tap findITerm X] getNet]]
}

set channels [channel_boxes]
set branches {}
foreach name {pending_west pending_east rows} {
  lappend branches [dict get $channels $name] [[[$block findInst core_branch_$name] findITerm X] getNet]
}

proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  expr {$x >= [dbu $x0] && $x <= [dbu $x1] && $y >= [dbu $y0] && $y <= [dbu $y1]}
}

set root [$block findNet core_clk_root]
set moved 0
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[string match core_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set target ""
  foreach {box net} $branches {
    if {[inside $box $x $y]} { set target $net }
  }
  if {$target eq ""} {
    set best ""
    foreach tap $taps {
      lassign $tap tap_x tap_y net
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set target $net
      }
    }
  }
  $iterm disconnect
  $iterm connect $target
  incr moved
}
puts "core_clk sinks moved to the taps: $moved"

# MUX INPUTS
set balanced {}
# The clock gates of the muxes and the divider lie on every path of the
# muxed clocks, so they stay on the test mux outputs alone; the
# synchronizer flops beside them move behind a buffer of their own.
foreach name {u_clocks.u_test_1g u_clocks.u_test_2g5} {
  set net [[[$block findInst $name] findITerm X] getNet]
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [[$iterm getInst] getName]
    if {[string match u_clocks.u_*_mux.u_gate* $load] || [string match u_clocks.divider* $load]} continue
    lappend others "$load/[[$iterm getMTerm] getName]"
  }
  if {[llength $others]} {
    set buffer [insert_buffer -buffer_cell $sink_buffer -load_pins $others -buffer_name ${name}_sinks \
      -net_name ${name}_sinks_clock]
    lappend balanced [get_full_name $buffer]
  }
}

# ROOT BUFFERS
# The tap and APB trees start behind a buffer of their own, so that they
# can be delayed to meet the core tree. In scan shift every tree carries
# scan_clk, and the chains pass from one to the next.
foreach {name driver} {tap_root u_clocks.u_tap_mux.u_join apb_root u_clocks.u_test_apb} {
  set net [[[$block findInst $driver] findITerm X] getNet]
  set buffer [insert_buffer -buffer_cell $trunk_cell -net [$net getName] -buffer_name $name -net_name ${name}_clock]
  lappend balanced [get_full_name $buffer]
}

# The divider's output is the divided clock itself: it drives the test mux
# alone, from a stronger flop, and its other loads move behind a buffer.
set divider [lindex [instances_like u_clocks.divider*] 0]
$divider swapMaster [$db findMaster $divider_cell]
set divided [[$divider findITerm Q] getNet]
set others {}
foreach iterm [$divided getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "u_clocks.u_test_div2"} continue
  lappend others "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
$divided setDoNotTouch 0
if {[llength $others]} {
  insert_buffer -buffer_cell $sink_buffer -load_pins $others -buffer_name u_clocks.divider_loads \
    -net_name u_clocks.divider_loads_net
}
$divided setDoNotTouch 1

# CLOCK NETS
# The tree builder works on the nets given to it alone: the tap and branch
# nets, the nets behind clock gates, and the nets of the other clocks,
# each from its test mux or mux join. The spine and the mux internals are
# left out, since they drive no sinks.
proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} { return [expr {$pin in {A_CLK B_CLK}}] }
  expr {$pin in {CLK GATE_N} && ![string match sg13g2_mux* [$master getName]]}
}

proc driven_by_reference_mux {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {[[$iterm getInst] getName] in {u_clocks.u_test_1g u_clocks.u_test_2g5 u_clocks.u_test_div2}} { return 1 }
  }
  return 0
}

# The spare flops' CLK pins sit on their groups' tie nets, which are no
# clocks.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[driven_by_reference_mux $net] || [string match spare_* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_sink $iterm]} {
      lappend clock_nets [$net getName]
      break
    }
  }
}
# scan_clk enters at the north edge and crosses the die to the APB test
# mux by the east pins; given to the tree builder, that wire is buffered.
lappend clock_nets [[[$block findBTerm scan_clk] getNet] getName]
puts "clock nets for the tree builder: [llength $clock_nets]"

# GATES AT THE LEAVES
# Each clock gate is copied until every copy drives at most eight loads,
# each copy near its group, so that a gate takes the place of a leaf
# buffer. A gate with its own tree behind it came a gate and a tree later
# than the other registers and set the insertion of the whole domain. The
# gate's weak output then drives one buffer beside it, which keeps the
# registers' clock edges within sign-off's 150 ps at the typical corner.
proc split_by_place {loads count} {
  if {[llength $loads] <= $count} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set half [expr {(([llength $loads] + $count - 1) / $count + 1) / 2 * $count}]
  concat [split_by_place [lrange $loads 0 [expr {$half - 1}]] $count] [split_by_place [lrange $loads $half end] $count]
}

set copies 0
set leaf_master [$db findMaster $gate_buffer]
foreach gate [instances_like *] {
  if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} continue
  if {[string match u_clocks.* [$gate getName]]} continue
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
  }
  if {![llength $loads]} continue
  set part 0
  foreach group [split_by_place $loads $tree_fanout] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
    set name "[$gate getName]_part$part"
    if {$part == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect [odb::dbNet_create $block ${name}_clock]
      incr copies
    }
    set leaf [odb::dbInst_create $block $leaf_master ${name}_leaf]
    [$leaf findITerm A] connect [[$copy findITerm GCLK] getNet]
    set net [odb::dbNet_create $block ${name}_leaf_clock]
    [$leaf findITerm X] connect $net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    foreach inst [list $copy $leaf] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr part
  }
}
global_connect
puts "clock gate copies: $copies"

set gated_nets {}
foreach gate [instances_like *] {
  if {[string match sg13g2_slgcp* [[$gate getMaster] getName]] && ![string match u_clocks.* [$gate getName]]} {
    lappend gated_nets [[[$gate findITerm GCLK] getNet] getName]
  }
}
set clock_nets [lmap name $clock_nets { if {$name in $gated_nets} continue; set name }]

# TREES
# The nets behind the gates need no tree. The others take each gate as a
# sink with the time behind it, so that the gated registers meet the rest.
# The core trees are built of the strongest buffer: with the gates at the
# leaves, the tree builder's smaller stages left the core domain 0.15 ns
# later at the slow corner. The tap and APB trees, built first, keep its
# own choice, which is shorter for them.
set core_nets [lsearch -all -inline -glob $clock_nets core_*]
set other_nets [lsearch -all -inline -not -glob $clock_nets core_*]
clock_tree_synthesis -clk_nets $other_nets -sink_clustering_size $tree_fanout -max_skew $tree_skew \
  -apply_ndr none
clock_tree_synthesis -clk_nets $core_nets -sink_clustering_size $tree_fanout -max_skew $tree_skew \
  -apply_ndr none -tree_buf $core_tree_buffer

# ROWS ROOT
# The rows branch climbs through the gap of the statistics row. The tree
# builder stands the root of its tree at the middle of the sinks, which
# can lie far along the channel, and the branch wire then crosses the row
# on the slant. A root beyond root_reach of the gap's top goes there.
set statistics [lsort -real -index 0 [lmap macro [macros_like u_stats.*] { box_of $macro }]]
set gap_x [expr {([lindex $statistics 0 2] + [lindex $statistics 1 0]) / 2}]
set gap_y [expr {max([lindex $statistics 0 3], [lindex $statistics 1 3]) + $macro_halo}]
foreach iterm [[$block findNet core_branch_rows_clock] getITerms] {
  if {[$iterm isOutputSignal]} continue
  set root [$iterm getInst]
  lassign [box_of $root] x0 y0 x1 y1
  if {abs(($x0 + $x1) / 2 - $gap_x) + abs($y0 - $gap_y) <= $root_reach} continue
  $root setLocation [dbu [expr {$gap_x - ($x1 - $x0) / 2}]] [dbu $gap_y]
  puts "rows tree root [$root getName] moved from [format {%.1f %.1f} $x0 $y0] to the gap at [format {%.1f %.1f} $gap_x $gap_y]"
}
# LOCKUP LATCHES
# A scan lockup latch clocked behind a gate may hang on a leaf whose other
# loads stand apart from it, so the buffer that drives it is made the
# strongest to keep its clock edge sharp over the longer wire.
foreach latch [instances_like scan_lockup_*] {
  if {![string match sg13g2_dll* [[$latch getMaster] getName]]} continue
  foreach iterm [[[$latch findITerm GATE_N] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match *_leaf [[$iterm getInst] getName]]} {
      [$iterm getInst] swapMaster [$db findMaster $core_tree_buffer]
    }
  }
}

read_estimates
read_constraints_again {g x shift}
estimate_parasitics -placement

# FANOUT
# The tree builder can leave the root of a tree above the kit's fanout
# limit. The loads of such a net are parted by place into groups, each
# behind a buffer of its own, so that every load gains the same stage.
proc clock_nets_over {limit} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] <= $limit} continue
    foreach iterm $loads {
      if {[is_sink $iterm] || [string match clkbuf* [[$iterm getInst] getName]]} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

foreach net [clock_nets_over $tree_fanout] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set groups [expr {([llength $loads] + $tree_fanout - 1) / $tree_fanout}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lsort -integer -index 0 $loads]
  for {set start 0} {$start < [llength $loads]} {incr start $size} {
    set pins [lmap load [lrange $loads $start [expr {$start + $size - 1}]] { lindex $load 2 }]
    insert_buffer -buffer_cell $split_buffer -load_pins $pins -buffer_name [$net getName]_split \
      -net_name [$net getName]_split_clock
  }
  puts "clock net [$net getName]: [llength $loads] loads in $groups groups"
}
estimate_parasitics -placement

# BALANCE OF THE TAPS
# The taps and branches reach their registers at different times, since
# they stand at different places along the spine and their trees differ
# in depth. Each one that is early gets a chain of buffers ahead of its
# own buffer until it meets the latest of the core domain. The tap and APB
# trees meet it too but never set it, since no path joins them to the core
# domain's registers in a mode that is timed.
proc subtree_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|slgcp)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
        set out [expr {[string match sg13g2_slgcp* $master] ? "GCLK" : [string match sg13g2_inv* $master] ? "Y" : "X"}]
        lappend queue [[$inst findITerm $out] getNet]
      } elseif {[is_sink $iterm]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > $latest} { set latest $arrival }
  }
  return $latest
}

# Arrivals are read in shift, where every tree carries the same clock.
set_mode shift
set roots [concat [lmap inst [concat [instances_like core_tap_*] [instances_like core_branch_*]] { $inst getName }] \
  $balanced]

# A tap whose loads were split drives only its splits. Delays go ahead of
# the splits alone, since a delay ahead of the tap as well would reach the
# split's registers twice and raise the target in every round.
proc feeds_root {root roots} {
  set net [[[[ord::get_db_block] findInst $root] findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getInst] getName] in $roots} { return 1 }
  }
  return 0
}
set roots [lmap root $roots { if {[feeds_root $root $roots]} continue; set root }]
puts "balanced roots: [llength $roots]"
for {set round 0} {$round < 3} {incr round} {
  set latest {}
  foreach root $roots {
    set sinks [subtree_sinks [[[$block findInst $root] findITerm X] getNet]]
    if {[llength $sinks]} { dict set latest $root [latest_arrival $sinks] }
  }
  set target [tcl::mathfunc::max {*}[dict values [dict filter $latest key core_*]]]
  set added 0
  dict for {root arrival} $latest {
    set count [expr {int(($target - $arrival) / $balance_step)}]
    unset_dont_touch $root
    for {set index 0} {$index < $count} {incr index} {
      set buffer [insert_buffer -buffer_cell $balance_buffer -load_pins [list $root/A] \
        -buffer_name ${root}_delay -net_name ${root}_delay_clock]
      set_dont_touch [get_full_name $buffer]
      incr added
    }
    set_dont_touch $root
    puts [format "balance round %d: %s latest %.3f, %d buffers" $round $root $arrival $count]
  }
  if {!$added} break
  estimate_parasitics -placement
}

report_clock_skew
report_clock_latency

# REPAIR
# Setup at the slow corner in g and x, hold at both corners. The margin
# on hold covers the memories' data and address pins.
set_opt_config -area_per_period $area_per_period
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
source flow/ties.tcl
settle_ties
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_clock_latency
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {fanout} > $build/8_cts.timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock -fields {fanout} >> $build/8_cts.timing.rpt

save_stage 8_cts
