source flow/common.tcl

open_stage 5_global_place
set db    [ord::get_db]
set block [ord::get_db_block]

# CLOCK TREES
# A flop belongs to the tree whose root it reaches back through buffers,
# inverters and clock gates: a test mux, a mux join or a port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc tree_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return [$net getName] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match u_clocks.u_test_* [$inst getName]] || [string match u_clocks.u_*_mux.u_join [$inst getName]]} {
      return [$inst getName]
    }
    switch -glob $master {
      sg13g2_buf_* - sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
      sg13g2_slgcp_* { set net [[$inst findITerm CLK] getNet] }
      default { return [$inst getName] }
    }
  }
  error "no clock root found behind [$net getName]"
}

set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdfrbp} [[$inst getMaster] getName]]} continue
  # spare flops stay off the chains, with their inputs tied
  if {[string match spare_* [$inst getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  lappend flops [list [tree_of $clock] $inst]
}

# ORDER
# Trees from west to east, and within a tree a serpentine over bands of
# 40 um, so that neighbours in a chain are neighbours on the die.
set band [dbu 40.0]
set keyed {}
foreach pair $flops {
  lassign $pair tree inst
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $tree $row $along $inst]
}
set tree_order {}
foreach tree [lsort -unique [lmap key $keyed { lindex $key 0 }]] {
  set xs [lmap key $keyed { if {[lindex $key 0] ne $tree} continue; lindex [[lindex $key 3] getLocation] 0 }]
  lappend tree_order [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $tree]
}
set tree_order [lmap entry [lsort -real -index 0 $tree_order] { lindex $entry 1 }]

# The chain enters the tap tree from the ref_2g5 tree, whatever their
# places. Its lockup latch opens on a ref_2g5 fall, at least 1.6 ns ahead
# of a tap_clk rise in both modes; behind ref_1g the window is 0.8 ns in x
# mode, which the latencies of the mux column's trees close.
set tap_tree  u_clocks.u_tap_mux.u_join
set tap_entry u_clocks.u_test_2g5
if {$tap_tree ni $tree_order || $tap_entry ni $tree_order} { error "no tree $tap_tree or $tap_entry: $tree_order" }
set tree_order [lsearch -all -inline -exact -not $tree_order $tap_entry]
set tree_order [linsert $tree_order [lsearch -exact $tree_order $tap_tree] $tap_entry]
puts "tree order: $tree_order"

# A tree's last flop feeds the lockup latch into the next tree, so it is
# never the first stage of a synchronizer, which must feed its second
# stage alone: such a flop swaps places with the last other one.
set ordered {}
foreach tree $tree_order {
  set members [lmap key $keyed { if {[lindex $key 0] ne $tree} continue; set key }]
  set members [lmap key [lsort -integer -index 1 [lsort -integer -index 2 $members]] { lindex $key 3 }]
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![string match *stage1* [[lindex $members $index] getName]]} break
  }
  if {$index != $last} {
    set members [concat [lrange $members 0 [expr {$index - 1}]] [lrange $members [expr {$index + 1}] end] \
      [list [lindex $members $index]]]
  }
  foreach flop $members {
    lappend ordered [list $tree $flop]
  }
}

# CHAINS
# Equal lengths within one flop. A chain that would end on the first stage
# of a synchronizer ends one flop earlier instead.
set total [llength $ordered]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![string match *stage1* [[lindex $members $index 1] getName]]} break
  }
  if {$index != $last} {
    set members [concat [lrange $members 0 [expr {$index - 1}]] [lrange $members [expr {$index + 1}] end] [list [lindex $members $index]]]
  }
  lappend chains $members
  incr start $length
}

# STITCHING
# scan_in feeds the first flop, each flop feeds the next, and the last
# drives the buffer of scan_out. Where a chain passes from one tree to
# another, a lockup latch that is open while the launching clock is low
# holds the data for half a cycle.
set latch_master [$db findMaster $lockup_latch]
set tie_master   [$db findMaster $tie_high]
set lockups 0

proc scan_out_buffer {index} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
  set driver [driver_of $net]
  if {$driver eq "" || [[$driver getMTerm] getName] ne "X"} { error "scan_out\[$index\] has no buffer" }
  $driver getInst
}

set report [open $build/chains.txt w]
set index 0
foreach members $chains {
  set data [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous_tree ""
  set previous_clock ""
  foreach pair $members {
    lassign $pair tree flop
    if {$previous_tree ne "" && $tree ne $previous_tree} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$lockups]
      set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_$lockups]
      set high [odb::dbNet_create $block scan_lockup_high_$lockups]
      set held [odb::dbNet_create $block scan_lockup_${lockups}_data]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $data
      [$latch findITerm GATE_N] connect $previous_clock
      [$latch findITerm Q] connect $held
      # The latch stands by the last flop of the tree that clocks it, so
      # that its clock pin hangs on that tree's leaves; the data wire to
      # the next tree is repaired like any other.
      lassign [$previous_flop getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set data $held
      incr lockups
    }
    [$flop findITerm SCD] connect $data
    set data [[$flop findITerm Q] getNet]
    set previous_tree $tree
    set previous_flop $flop
    set previous_clock [[$flop findITerm CLK] getNet]
  }
  set buffer [scan_out_buffer $index]
  # The buffer's input waits on a shared tie net, which is dont_touch.
  set tie_net [[$buffer findITerm A] getNet]
  $tie_net setDoNotTouch 0
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $data
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  } else {
    $tie_net setDoNotTouch 1
  }
  puts $report "chain $index length [llength $members] first [[lindex $members 0 1] getName] last [[lindex $members end 1] getName]"
  incr index
}
puts $report "lockups $lockups"
close $report
global_connect
puts "chains: [lmap members $chains { llength $members }], lockup latches: $lockups"

save_stage 6_stitch
