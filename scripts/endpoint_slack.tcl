# Setup or hold slack of every endpoint of one mode at one corner, from a
# routed DEF and its extraction: one line per endpoint (slack in ns,
# endpoint). The spare cell plan reads the distribution (doc/plan.rst,
# Spare cells), and the ECO's slack comparison every scene of both layouts.
# Environment: DLM_SLACK_DEF, DLM_SLACK_SPEF, DLM_SLACK_OUT, DLM_MODE
# (default g), DLM_SLACK_CORNER (default slow), DLM_SLACK_DELAY (max for
# setup, the default, or min for hold), and DLM_SLACK_THROUGH, a file of
# net names: the endpoints in the fan-out of those nets' drivers are then
# written to DLM_SLACK_OUT.through, one a line.
source flow/settings.tcl
set mode   [expr {[info exists ::env(DLM_MODE)] ? $::env(DLM_MODE) : "g"}]
set corner [expr {[info exists ::env(DLM_SLACK_CORNER)] ? $::env(DLM_SLACK_CORNER) : "slow"}]
set delay  [expr {[info exists ::env(DLM_SLACK_DELAY)] ? $::env(DLM_SLACK_DELAY) : "max"}]
if {$delay ni {max min}} { error "DLM_SLACK_DELAY must be max or min, not $delay" }

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_cells {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_def $::env(DLM_SLACK_DEF)
set ::clock_tree_built 1
read_sdc flow/dlm_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(DLM_SLACK_SPEF)

set out [open $::env(DLM_SLACK_OUT) w]
set count 0
with_output_to_variable report {
  report_checks -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4
}
foreach line [split $report "\n"] {
  # endpoint, its cell, required, arrival, slack and MET or VIOLATED
  if {[regexp {^(\S+)(?:\s+\(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> endpoint required arrival slack]} {
    puts $out "$slack $endpoint"
    incr count
  }
}
close $out
puts "endpoint slack: $count endpoints of mode $mode at $corner, $delay delay"
if {$count == 0} { error "no endpoint read" }

if {[info exists ::env(DLM_SLACK_THROUGH)]} {
  set handle [open $::env(DLM_SLACK_THROUGH)]
  set names [regexp -all -inline {\S+} [read $handle]]
  close $handle
  set nets {}
  foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} { set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq ""} { error "net $name of $::env(DLM_SLACK_THROUGH) is not in the layout" }
    lappend nets $net
  }
  # The walk stops at register clock pins. A register whose clock net
  # changed launches and captures through the change, so its inputs are
  # endpoints through it and the walk goes on from its outputs.
  set found {}
  set from $nets
  while {[llength $from]} {
    set clocked {}
    foreach pin [get_fanout -from $from -endpoints_only] {
      set pin_name [get_full_name $pin]
      if {[dict exists $found $pin_name]} continue
      dict set found $pin_name 1
      if {[regexp {/(CLK|A_CLK|B_CLK)$} $pin_name]} {
        lappend clocked [get_cells -of_objects $pin]
      }
    }
    set from {}
    foreach cell $clocked {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        dict set found [get_full_name $pin] 1
      }
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        lappend from $pin
      }
    }
  }
  set out [open $::env(DLM_SLACK_OUT).through w]
  set through 0
  foreach pin_name [dict keys $found] {
    puts $out $pin_name
    incr through
  }
  close $out
  puts "endpoint slack: $through endpoints in the fan-out of [llength $names] nets"
}
