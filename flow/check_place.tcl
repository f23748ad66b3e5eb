source flow/common.tcl

# Lists the unconstrained endpoints of one mode for the summary, and, in the
# main mode, holds macros and supplies to the rules. A finding in the
# latter ends the run with an error.
set stage $::env(DLM_STAGE)
open_stage $stage
set block [ord::get_db_block]

# UNCONSTRAINED ENDPOINTS
# Pins that drive a clock are left out, and so are the spare flops, whose
# clock is tied; an endpoint that another mode times passes in the summary.
set sources {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] { lappend sources [get_full_name $pin] }
}
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set out [open $build/$stage.unconstrained_$mode.txt w]
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name] || $name in $sources || [string match spare_* $name]} continue
  puts $out $name
}
close $out

# The spare flops' clock pins are tied, so they are left out of the list
# of unclocked pins, and a count line with no other pin under it goes too.
with_output_to_variable report { check_setup -verbose -generated_clocks -loops -no_clock }
set kept {}
foreach line [split $report "\n"] {
  if {[string trim $line] eq "" || [string match spare_* [string trim $line]]} continue
  lappend kept $line
}
set findings {}
foreach line $kept {
  if {[regexp {unclocked register/latch pins} $line] && [llength $kept] == 1} continue
  lappend findings $line
}
if {[llength $findings]} {
  puts [join $findings "\n"]
  error "$mode: clocks or loops are not as constrained"
}

# TIMING OF THE MODE
read_estimates
estimate_parasitics -placement
set timing [open $build/$stage.timing_$mode.rpt w]
puts $timing "mode $mode wns [format %.3f [worst_slack -max]] tns [format %.3f [total_negative_slack -max]]"
foreach clock [all_clocks] {
  set paths [find_timing_paths -path_delay max -to $clock -group_path_count 1]
  if {[llength $paths]} {
    puts $timing "clock [get_name $clock] worst [format %.3f [get_property [lindex $paths 0] slack]]"
  }
}
close $timing
report_checks -path_delay max -group_path_count 3 -format full_clock -fields {fanout} >> $build/$stage.timing_$mode.rpt

if {$mode ne "g"} { exit }

# MACROS
set findings {}
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend findings "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend findings "$name is off the manufacturing grid" }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} { lappend findings "$name is not fixed" }
  foreach other $macros {
    if {$other eq $macro} continue
    set that [$other getBBox]
    if {[$box xMin] < [$that xMax] && [$that xMin] < [$box xMax] && [$box yMin] < [$that yMax] && [$that yMin] < [$box yMax]} {
      lappend findings "$name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend findings "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net } message]} { lappend findings "$net: $message" }
}

foreach finding $findings { puts "FINDING: $finding" }
if {[llength $findings]} { error "[llength $findings] findings on macros and supplies" }
