source flow/common.tcl
set_thread_count 4

set out $::env(DLM_TRIAL_OUT)
file mkdir $out
set log [open $out/edit.log w]
proc note {text} {
  puts $::log $text
  puts "spare trial: $text"
}

set final [expr {[info exists ::env(DLM_FINAL)] ? $::env(DLM_FINAL) : "10_eco"}]
open_stage $final {g} {slow}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_constraints_again {g}
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# The same extraction as the ECO stage, so that before and after compare.
proc read_parasitics {name} {
  global platform out
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $out/$name.spef
  read_spef $out/$name.spef
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Setup slack of a pin in ns, or "" where no timed path passes it.
proc setup_slack {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { error "spare trial: no single pin $name" }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || abs($slack) > 1e6} { return "" }
  return $slack
}

proc input_pins {net} {
  lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }
}

proc output_pins {net} {
  lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }
}

# A net that an edit may join: driven by exactly one standard cell that is
# not a tie cell, with no port, and room for one more load.
proc joinable {net} {
  global tree_fanout
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} { return 0 }
  if {[llength [$net getBTerms]] || [string match spare_* [$net getName]]} { return 0 }
  set drivers [output_pins $net]
  if {[llength $drivers] != 1} { return 0 }
  set master [[[lindex $drivers 0] getInst] getMaster]
  if {[$master isBlock] || [string match *tie* [$master getName]]} { return 0 }
  expr {[llength [input_pins $net]] < $tree_fanout}
}

# PARASITICS BEFORE
read_parasitics before
set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]

# FREE SPARES
# A spare is free while every input is tied low and no output has a net.
# Inverters are taken in pairs from one group.
proc unused {inst} {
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

set inverter_pairs {}
set spare_flops {}
set groups [dict create]
foreach inst [instances_like spare_*] {
  if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> group] || ![unused $inst]} continue
  dict lappend groups $group [list [[$inst getMaster] getName] $inst]
}
dict for {group cells} $groups {
  set inverters [lmap cell $cells { if {[lindex $cell 0] ne "sg13g2_inv_1"} continue; lindex $cell 1 }]
  if {[llength $inverters] >= 2} { lappend inverter_pairs [lrange $inverters 0 1] }
  foreach cell $cells {
    if {[lindex $cell 0] eq $scan_flop} { lappend spare_flops [lindex $cell 1]; break }
  }
}
note "free spares: [llength $inverter_pairs] inverter pairs, [llength $spare_flops] flops in [dict size $groups] groups"
if {![llength $inverter_pairs] || ![llength $spare_flops]} { error "spare trial: no free inverter pair or flop" }

# Only paths with 1 ns of setup slack in G are edited, well above the cost
# of a spare gate at the full reach.
set slack_needed 1.0
set functional_pins {A A1 A2 B B1 C C1 D S A0 S0}  ;# no scan, reset or clock pin

# NET FOR THE INVERTER PAIR
# A data net with one load on a functional input, whose driver and load
# both lie nearest a free pair.
set best ""
foreach net [$block getNets] {
  if {![joinable $net] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set loads [input_pins $net]
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set load_inst [$load getInst]
  if {[[$load_inst getMaster] isBlock] || [$load_inst isDoNotTouch]} continue
  if {[[$load getMTerm] getName] ni $functional_pins || [[$load getMTerm] getSigType] eq "CLOCK"} continue
  set driver_inst [[lindex [output_pins $net] 0] getInst]
  set nearest ""
  foreach pair $inverter_pairs {
    set d [expr {max([distance $driver_inst [lindex $pair 0]], [distance $load_inst [lindex $pair 0]])}]
    if {$nearest eq "" || $d < [lindex $nearest 0]} { set nearest [list $d $pair] }
  }
  lassign $nearest d pair
  if {$best ne "" && ($d > [lindex $best 0] || ($d == [lindex $best 0] && [string compare [$net getName] [[lindex $best 1] getName]] > 0))} continue
  set slack [setup_slack [pin_name $load]]
  if {$slack eq "" || $slack < $slack_needed} continue
  set best [list $d $net $load $pair $slack]
}
if {$best eq ""} { error "spare trial: no data net with $slack_needed ns of slack for an inverter pair" }
lassign $best pair_distance data_net data_load pair data_slack_before
lassign $pair first_inverter second_inverter
set data_driver [lindex [output_pins $data_net] 0]
set data_load_name [pin_name $data_load]

# REGISTER FOR THE SHADOW FLOP
# The design register nearest a free spare flop whose clock leaf, reset and
# data nets can each take one more load. Data straight from another
# register is left alone, since a synchronizer stage must feed only the
# next one.
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm RESET_B] eq "NULL" || [$inst findITerm D] eq "NULL"} continue
  set clock [[$inst findITerm CLK] getNet]
  set reset [[$inst findITerm RESET_B] getNet]
  set data  [[$inst findITerm D] getNet]
  if {$data eq $data_net || $inst eq [$data_load getInst]} continue
  if {![joinable $clock] || ![joinable $reset] || ![joinable $data]} continue
  if {[[[lindex [output_pins $data] 0] getInst] findITerm CLK] ne "NULL"} continue
  if {[get_property [get_pins [$inst getName]/RESET_B] is_clock]} continue
  if {![get_property [get_pins [$inst getName]/CLK] is_clock]} continue
  lappend registers $inst
}

# The data must come from the register's own clock, so that the shadow
# flop adds no crossing.
proc same_clock {pin} {
  set ends [find_timing_paths -to [get_pins $pin] -path_delay max]
  if {[llength $ends] != 1} { return 0 }
  set from [get_property $ends startpoint_clock]
  set to   [get_property $ends endpoint_clock]
  expr {$from ne "" && $to ne "" && [get_full_name $from] eq [get_full_name $to]}
}

set best ""
foreach flop $spare_flops {
  foreach register $registers {
    set d [distance $register $flop]
    if {$best ne "" && ($d > [lindex $best 0] || ($d == [lindex $best 0] && [string compare [$register getName] [[lindex $best 1] getName]] > 0))} continue
    set slack [setup_slack [$register getName]/D]
    if {$slack eq "" || $slack < $slack_needed || ![same_clock [$register getName]/D]} continue
    set best [list $d $register $flop $slack]
  }
}
if {$best eq ""} { error "spare trial: no register with $slack_needed ns of slack beside a spare flop" }
lassign $best flop_distance register spare_flop register_slack_before
set clock_net [[$register findITerm CLK] getNet]
set reset_net [[$register findITerm RESET_B] getNet]
set shadow_net [[$register findITerm D] getNet]

# Paths through the pins of the edit, in full.
proc report_paths {file pins} {
  close [open $file w]
  foreach pin $pins {
    report_checks -path_delay max -through [get_pins $pin] -fields {slew cap} -digits 3 >> $file
  }
}
report_paths $out/paths_before.rpt [list $data_load_name [$register getName]/D]

# Worst setup slack of the registers on the clock leaf, at their clock pins.
proc leaf_slack {net} {
  set worst ""
  foreach iterm [input_pins $net] {
    set slack [setup_slack [pin_name $iterm]]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
  }
  return $worst
}
set leaf_before [leaf_slack $clock_net]

# PLACEMENT BEFORE
proc places {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}
set places_before [places]

# EDIT
# The database refuses to connect or disconnect a pin of a dont_touch
# cell, which every spare is, so the flag is lifted for each move and set
# again. Tie nets keep their tie cells.
proc move_pin {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} { lappend touched $old }
  lappend touched $net
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach one [list $old $net] {
    if {$one ne "NULL"} { dict set ::held_nets $one [$one isDoNotTouch]; $one setDoNotTouch 0 }
  }
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  $inst setDoNotTouch $held
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "spare trial: net $name exists" }
  return $net
}

set touched {}
set held_nets [dict create]
global_route -start_incremental

set first_net  [new_net [$first_inverter getName]_out]
set second_net [new_net [$second_inverter getName]_out]
move_pin [$first_inverter findITerm A] $data_net
move_pin [$first_inverter findITerm Y] $first_net
move_pin [$second_inverter findITerm A] $first_net
move_pin [$second_inverter findITerm Y] $second_net
move_pin $data_load $second_net

move_pin [$spare_flop findITerm D] $shadow_net
move_pin [$spare_flop findITerm CLK] $clock_net
move_pin [$spare_flop findITerm RESET_B] $reset_net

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
dict for {net held} $held_nets { $net setDoNotTouch $held }

global_route -end_incremental
detailed_route -output_drc $out/route.drc.rpt -verbose 1

# ROUTE CHECKS
# Any violation, open net, antenna or change of a cell stops the stage
# before the layout is written.
set violations 0
if {[file exists $out/route.drc.rpt]} {
  set handle [open $out/route.drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
set unrouted [lmap net $touched { if {[$net getWire] ne "NULL"} continue; $net getName }]
set antennas [check_antennas]
set places_after [places]
set changed [expr {abs([dict size $places_before] - [dict size $places_after])}]
dict for {name place} $places_before {
  if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} { incr changed }
}
note "router: $violations violations, [llength $unrouted] touched nets without wire, $antennas antenna violations,\
  $changed cells added, removed or moved"
if {$violations || [llength $unrouted] || $antennas || $changed} {
  close $log
  error "spare trial: the route is not clean"
}

write_db $out/dlm.odb
write_def $out/dlm.def
write_verilog $out/dlm.v

# PARASITICS AFTER
read_parasitics after
set data_slack_after     [setup_slack $data_load_name]
set register_slack_after [setup_slack [$register getName]/D]
set shadow_slack         [setup_slack [$spare_flop getName]/D]
set shadow_reset_slack   [setup_slack [$spare_flop getName]/RESET_B]
set leaf_after           [leaf_slack $clock_net]
report_paths $out/paths_after.rpt [list $data_load_name [$register getName]/D [$spare_flop getName]/D \
  [$spare_flop getName]/RESET_B]

# LOG
# The plan's cost of a spare gate at distance D from its group is
# 1.2 x (0.083 ns + 1.39 ps/um x D); the pair has two gates.
proc cost {gates d} {
  format %.3f [expr {1.2 * ($gates * 0.083 + 1.39e-3 * $d)}]
}
proc ns {value} {
  if {$value eq ""} { return "untimed" }
  format %.3f $value
}
note "inverter pair: [$first_inverter getName] and [$second_inverter getName] on [$data_net getName]\
  ([pin_name $data_driver] to $data_load_name), new nets [$first_net getName] and [$second_net getName]"
note "inverter pair: driver to first inverter [format %.1f [microns [distance [$data_driver getInst] $first_inverter]]] um,\
  load to second inverter [format %.1f [microns [distance [$data_load getInst] $second_inverter]]] um,\
  driver to load before [format %.1f [microns [distance [$data_driver getInst] [$data_load getInst]]]] um"
note "inverter pair: slack at $data_load_name [ns $data_slack_before] ns before, [ns $data_slack_after] ns after,\
  change [ns [expr {$data_slack_after - $data_slack_before}]] ns, plan cost [cost 1 [microns $pair_distance]] ns\
  for one gate, [cost 2 [microns $pair_distance]] ns for two"
note "shadow flop: [$spare_flop getName] beside [$register getName], [format %.1f [microns $flop_distance]] um;\
  D on [$shadow_net getName], CLK on [$clock_net getName], RESET_B on [$reset_net getName]"
note "shadow flop: slack at [$register getName]/D [ns $register_slack_before] ns before,\
  [ns $register_slack_after] ns after, change [ns [expr {$register_slack_after - $register_slack_before}]] ns,\
  plan cost of the wire [format %.3f [expr {1.2 * 1.39e-3 * [microns $flop_distance]}]] ns"
note "shadow flop: slack at [$spare_flop getName]/D [ns $shadow_slack] ns,\
  at RESET_B [ns $shadow_reset_slack] ns; worst slack of the clock leaf's registers [ns $leaf_before] ns before,\
  [ns $leaf_after] ns after"
note "design: setup [ns $setup_before] ns before, [ns [worst_slack -max]] ns after;\
  hold [ns $hold_before] ns before, [ns [worst_slack -min]] ns after"
note "shadow flop: data driver [pin_name [lindex [output_pins $shadow_net] 0]] to spare flop\
  [format %.1f [microns [distance [[lindex [output_pins $shadow_net] 0] getInst] $spare_flop]]] um"
note "wire of the touched nets, um before and after: [join [lmap net $touched {
  format "%s %.1f %.1f" [$net getName] [dict get $length_before $net] [wire_length $net] }] {, }]"
close $log
