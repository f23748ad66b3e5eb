source flow/common.tcl

open_stage 4_scan {g x}
read_estimates
set_routing_layers -signal [join $signal_layers -]

# TIE CELLS
# Synthesis drives every constant pin from one tie cell, and most of them
# are the memories' mask and test pins inside the macro channels. Each
# load gets its own tie cell beside it for global placement, so that no
# constant pulls its loads together or crosses into a channel; the loads
# share tie cells by place once they stand.
repair_tie_fanout -separation $tie_separation

# SPARE CELLS
# Placed and fixed ahead of the design, which places around them.
source flow/spares.tcl
insert_spares

# UNIT REGIONS
# The macro channels are closed on three sides, so a cell placed there that
# does not serve the macros draws its nets through the mouths. Each channel
# is an exclusive region for the logic of its memories: the bank slices in
# the channel of their pair, the histogram and statistics pipelines in the
# channel between the rows. Registers are assigned by name, and every
# other cell takes the unit that most of its neighbours belong to.
proc unit_of_name {name} {
  switch -regexp -- $name {
    {^u_pending\.u_bank\\?\[[01]\\?\]} { return pending_west }
    {^u_pending\.u_bank\\?\[[23]\\?\]} { return pending_east }
    {^u_(hist_latency|hist_jitter|stats)\.}  { return rows }
    {^u_(seqtrack|latency|arbiter|pending)\.} { return centre }
    {^(g_tap|g_fifo|u_timebase|u_sync)}       { return west }
    {^u_(record|apb|regs)\.}                 { return east }
    {^u_(clocks|resets)\.}                   { return clocks }
    default                                  { return "" }
  }
}

proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set terms [$net getITerms]
    if {[llength $terms] > $::unit_fanout_limit} continue
    foreach other $terms {
      if {[$other getInst] ne $inst} { lappend found [$other getInst] }
    }
  }
  return $found
}

set block [ord::get_db_block]
set unit [dict create]
set open {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
  set name [unit_of_name [$inst getName]]
  if {$name ne ""} {
    dict set unit $inst $name
  } else {
    lappend open $inst
  }
}

while {[llength $open]} {
  set found {}
  set still {}
  foreach inst $open {
    set votes [dict create]
    foreach other [neighbours $inst] {
      if {[dict exists $unit $other]} { dict incr votes [dict get $unit $other] }
    }
    if {[dict size $votes]} {
      lappend found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    } else {
      lappend still $inst
    }
  }
  if {![llength $found]} break
  dict for {inst name} $found { dict set unit $inst $name }
  set open $still
}

proc channel_region {name box members} {
  set block [ord::get_db_block]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} continue
    $group addInst $inst
  }
  puts "region $name: [llength $members] cells in $box"
}

dict for {name box} [channel_boxes] {
  channel_region $name $box [dict keys [dict filter $unit value $name]]
}

# GLOBAL PLACEMENT
# The placer weights nets by timing but leaves the netlist alone; buffering
# and sizing follow once the chains are stitched.
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed \
  -keep_resize_below_overflow 0

# The regions end here, because the buffers of the repairs join no group
# and could not enter an exclusive region; the placed cells stay where
# global placement put them.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# CLOCK MUX REGISTERS
# The handshake and synchronizer registers that the reference muxes clock
# directly belong beside the mux gates. The placer sees ideal clocks, so
# their data inputs from the core can pull them far east, and each mux
# output would then drive that wire ahead of the core and tap trees. Any
# beyond mux_reach goes back onto its mux, and detailed placement
# legalizes it there.
set moved 0
foreach mux [concat [instances_like u_clocks.u_test_1g] [instances_like u_clocks.u_test_2g5]] {
  lassign [$mux getLocation] mux_x mux_y
  foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    if {abs($x - $mux_x) + abs($y - $mux_y) <= [dbu $mux_reach]} continue
    $inst setLocation $mux_x $mux_y
    incr moved
  }
}
puts "clock mux registers moved back: $moved"

source flow/ties.tcl
share_ties

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 5_global_place
