# Worst setup path into each pending bank's memory enable, in one mode at
# the slow corner, with the place of every cell on it and the distance
# that each stage covers. Environment: DLM_BUILD, DLM_STAGE (default
# 10_eco), DLM_MODE (default g) and DLM_WAY_OUT, the report.
source flow/common.tcl
set stage [expr {[info exists ::env(DLM_STAGE)] ? $::env(DLM_STAGE) : "10_eco"}]
open_stage $stage [list $mode] {slow}
read_constraints_again [list $mode]
read_spef -corner ${mode}_slow $build/${stage}_slow.spef
set block [ord::get_db_block]
set out [open $::env(DLM_WAY_OUT) w]

foreach bank {0 1 2 3} {
  set enable [get_pins "u_pending.u_bank\\\[$bank\\\].u_sram.u_macro/A_MEN"]
  if {$enable eq ""} { error "bank $bank has no memory enable pin" }
  set path [lindex [find_timing_paths -to $enable -path_delay max -group_path_count 1] 0]
  if {$path eq ""} { error "bank $bank: no timed path to its memory enable" }
  puts $out "bank $bank slack [format %.3f [get_property $path slack]] from [get_full_name [get_property $path startpoint]]"

  # the cells of the path, in order, from the report's output pins
  with_output_to_variable report { report_checks -to $enable -path_delay max -format full -digits 3 }
  set previous ""
  set length 0.0
  foreach line [split $report "\n"] {
    if {![regexp {^\s+[0-9.]+\s+[0-9.]+\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> name pin master]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $name]] }
    if {$inst eq "NULL"} { error "cell $name of the path is not in the layout" }
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [$inst getLocation] x y }
    set x [microns $x]
    set y [microns $y]
    set step 0.0
    if {$previous ne ""} {
      lassign $previous px py
      set step [expr {abs($x - $px) + abs($y - $py)}]
      set length [expr {$length + $step}]
    }
    puts $out [format "  %-48s %-24s x %8.1f y %8.1f step %6.1f um" $name/$pin $master $x $y $step]
    set previous [list $x $y]
  }
  puts $out [format "  path length %.0f um along x plus y" $length]
}
close $out
