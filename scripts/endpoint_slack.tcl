# Setup slack of every endpoint of one mode at one corner, from a routed
# DEF and its extraction: one line per endpoint (slack in ns, endpoint).
# The spare cell plan reads the distribution (doc/plan.rst, Spare cells).
# Environment: DLM_SLACK_DEF, DLM_SLACK_SPEF, DLM_SLACK_OUT, DLM_MODE
# (default g), DLM_SLACK_CORNER (default slow).
source flow/settings.tcl
set mode   [expr {[info exists ::env(DLM_MODE)] ? $::env(DLM_MODE) : "g"}]
set corner [expr {[info exists ::env(DLM_SLACK_CORNER)] ? $::env(DLM_SLACK_CORNER) : "slow"}]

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
  report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4
}
foreach line [split $report "\n"] {
  # endpoint, its cell, required, arrival, slack and MET or VIOLATED
  if {[regexp {^(\S+)(?:\s+\(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> endpoint required arrival slack]} {
    puts $out "$slack $endpoint"
    incr count
  }
}
close $out
puts "endpoint slack: $count endpoints of mode $mode at $corner"
if {$count == 0} { error "no endpoint read" }
