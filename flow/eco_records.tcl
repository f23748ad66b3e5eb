source flow/common.tcl

# Release 1.3.1 on release 1.3's final database: spare cells already placed
# are wired by the edit list, and only the nets whose pins change are
# routed again, on the signal layers. No cell is added, moved, resized or
# removed, fill included, and no repair runs.
set out   $::env(DLM_ECO_OUT)
set edits $::env(DLM_ECO_EDITS)
set final [expr {[info exists ::env(DLM_FINAL)] ? $::env(DLM_FINAL) : "10_eco"}]
file mkdir $out
set log [open $out/edit.log w]
proc note {text} {
  puts $::log $text
  flush $::log
  puts "eco: $text"
}

open_stage $final {g x shift} {slow fast}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_constraints_again {g x shift}
set scenes {g_slow g_fast x_slow x_fast shift_slow shift_fast}
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

proc read_parasitics {name} {
  global out platform
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $out/$name.spef
  read_spef $out/$name.spef
}

proc scene_slacks {} {
  set found {}
  foreach scene $::scenes {
    lappend found $scene [format %.3f [worst_slack -max -scene $scene]] [format %.3f [worst_slack -min -scene $scene]]
  }
  return $found
}

# START
# Every cell with its master and place, fill included, to prove at the end
# that none changed.
proc places {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $found
}
set places_before [places]
proc limit_misses {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}
read_parasitics before
set slacks_before [scene_slacks]
set limits_before [limit_misses]
note "start: [dict size $places_before] cells; worst setup and hold by scene $slacks_before;\
  slew, load and fanout misses $limits_before"

# NAMES
# The edit list names cells and nets as the netlist writes them; the
# database keeps the brackets of an escaped name escaped.
proc find_object {kind name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} { return $object }
  }
  error "eco: no [string tolower $kind] $name"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_pins {net} {
  lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }
}

# A spare is free while every input sits on a spare tie net and no output
# has a net.
proc free_spare {inst} {
  global spare_tie
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} { return 0 }
    if {![$iterm isInputSignal]} continue
    if {$net eq "NULL"} { return 0 }
    set drivers [output_pins $net]
    if {[llength $drivers] != 1 || [[[[lindex $drivers 0] getInst] getMaster] getName] ne $spare_tie} { return 0 }
  }
  return 1
}

# The database refuses to connect or disconnect a pin of a dont_touch cell
# or net, which every spare and spare tie net is, so the flag is lifted for
# the move and set again.
set touched {}
proc move_pin {iterm net} {
  global touched
  set old [$iterm getNet]
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set nets [list $net]
  if {$old ne "NULL"} { lappend nets $old }
  foreach one $nets {
    set was($one) [$one isDoNotTouch]
    $one setDoNotTouch 0
    lappend touched $one
  }
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  foreach one $nets { $one setDoNotTouch $was($one) }
  $inst setDoNotTouch $held
}

# EDITS
set used [dict create]
set taken {}
global_route -start_incremental

proc eco_net {name} {
  global block touched
  if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists" }
  lappend touched [odb::dbNet_create $block $name]
}

# The nearest free spare of the kind to the centre of the cells that it
# joins, from a group that has given no cell of this kind to the change
# yet. A kind that a group holds once is never asked for, so every group
# keeps at least one free cell of each kind.
proc eco_spare {label role master pins near} {
  global used taken
  set xs {}
  set ys {}
  foreach name $near {
    if {[string index $name 0] eq "@"} {
      set inst [find_object Inst [lindex [dict get $used [string range $name 1 end]] 0]]
    } else {
      set inst [find_object Inst $name]
    }
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set ax [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set ay [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set best ""
  foreach inst [instances_like spare_*] {
    if {[[$inst getMaster] getName] ne $master || ![free_spare $inst]} continue
    regexp {^(spare_[0-9]+)_} [$inst getName] -> group
    if {"$group $master" in $taken} continue
    lassign [centre $inst] x y
    set distance [expr {abs($x - $ax) + abs($y - $ay)}]
    if {$best eq "" || $distance < [lindex $best 0]
        || ($distance == [lindex $best 0] && [string compare [$inst getName] [[lindex $best 1] getName]] < 0)} {
      set best [list $distance $inst $group]
    }
  }
  if {$best eq ""} { error "eco: no free $master for $label" }
  lassign $best distance inst group
  lappend taken "$group $master"
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
    move_pin $iterm [find_object Net $name]
  }
  dict set used $label [list [$inst getName] $role $distance]
}

proc eco_move {name pin net} {
  set iterm [[find_object Inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
  move_pin $iterm [find_object Net $net]
}

source $edits
dict for {label item} $used {
  lassign $item name role distance
  note "spare $label ($role): $name, [format %.1f [microns $distance]] um from the centre of the cells that it joins"
}

# ROUTING
# Only the touched nets lose their wires: the new nets, the nets that gave
# or took a pin, and the tie nets that the used spares left.
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  microns [$wire getLength]
}

set touched [lsort -unique $touched]
set length_before [dict create]
foreach net $touched {
  dict set length_before $net [wire_length $net]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $out/route.drc.rpt -verbose 1
hook route

# CHECKS
# Any violation, open net, antenna or change of a cell stops the stage
# before the layout is written.
set violations 0
if {[file exists $out/route.drc.rpt]} {
  set handle [open $out/route.drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
set unrouted [lmap net $touched {
  if {[$net getWire] ne "NULL" || [llength [$net getITerms]] < 2} continue
  $net getName
}]
set antennas [check_antennas]
set places_after [places]
set changed [expr {abs([dict size $places_before] - [dict size $places_after])}]
dict for {name place} $places_before {
  if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
    note "cell changed: $name"
    incr changed
  }
}
note "router: $violations violations, [llength $unrouted] touched nets without wire, $antennas antenna violations,\
  $changed cells added, removed, moved or resized"
if {$violations || [llength $unrouted] || $antennas || $changed} {
  close $log
  error "eco: the change is not clean"
}

write_db $out/dlm.odb
write_def $out/dlm.def
write_verilog $out/dlm.v

# TIMING
# Our own extraction of the new wires. Sign-off extracts again and decides;
# these figures choose nothing but show the changed paths in every scene.
read_parasitics after
set slacks_after [scene_slacks]
set limits_after [limit_misses]
note "worst setup and hold by scene after: $slacks_after; slew, load and fanout misses $limits_after"
if {$limits_after > $limits_before} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  close $log
  error "eco: the change adds slew, load or fanout misses"
}
foreach {scene setup hold} $slacks_after {
  if {$setup < 0.0 || $hold < 0.0} {
    close $log
    error "eco: scene $scene misses after the change"
  }
}

set report $out/changed_paths.rpt
close [open $report w]
dict for {label item} $used {
  set name [lindex $item 0]
  foreach scene $scenes {
    report_checks -path_delay max -scene $scene -through [get_cells $name] -fields {slew cap} -digits 3 >> $report
    report_checks -path_delay min -scene $scene -through [get_cells $name] -digits 3 >> $report
  }
}

proc ns {value} {
  if {$value eq "" || abs($value) > 1e6} { return "untimed" }
  format %.3f $value
}
dict for {label item} $used {
  set name [lindex $item 0]
  set row "changed path through $label ($name):"
  foreach scene $scenes {
    set paths [find_timing_paths -through [get_cells $name] -path_delay max -scene $scene]
    set early [find_timing_paths -through [get_cells $name] -path_delay min -scene $scene]
    set setup [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
    set hold  [expr {[llength $early] ? [get_property [lindex $early 0] slack] : ""}]
    append row " $scene [ns $setup]/[ns $hold]"
  }
  note $row
}
note "wire of the touched nets, um before and after: [join [lmap net $touched {
  format "%s %.1f %.1f" [$net getName] [dict get $length_before $net] [wire_length $net] }] {, }]"
close $log
