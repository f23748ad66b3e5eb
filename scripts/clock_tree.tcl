source flow/settings.tcl

set def         $::env(CLOCK_DEF)
set mode        $::env(CLOCK_MODE)
set corner      $::env(CLOCK_CORNER)
set spef        [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set skew_limit      0.6
set insertion_limit 2.7
set core_x_slow_goal 2.60   ;# release goal for core_clk in x at slow, below the limit

# LAYOUT AND LIBRARIES
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_cells {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
if {![file exists $def]} {
  puts "CLOCK FAIL  missing layout $def"
  exit 1
}
read_def $def

# Parasitics of the sign-off run where they exist. A routed layout without
# them is extracted here with the flow platform's rules, which are nominal
# at both corners. A placed layout gets an estimate, which serves only
# while the tree is being built.
set dlm_mode $mode
read_sdc flow/dlm_$mode.sdc
if {[info exists ::env(CLOCK_CASE_TRANSITION)]} { set_max_transition $::env(CLOCK_CASE_TRANSITION) [current_design] }
set routed 0
foreach net [lrange [[ord::get_db_block] getNets] 0 999] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  if {![file exists $spef]} {
    puts "CLOCK FAIL  missing parasitics $spef"
    exit 1
  }
  read_spef $spef
  set parasitics "read from [file tail $spef]"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted from the routing with the platform's nominal rules"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# SINKS
# Register clock pins of each domain and the clock pins of the memories
# that the domain reaches. Clock gates are part of the tree, not sinks.
proc sinks_of {clock} {
  set pins [all_registers -clock $clock -clock_pins]
  foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $macro] {
      if {![regexp {^[AB]_CLK$} [get_property $pin lib_pin_name]]} continue
      if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] < 0} continue
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# ARRIVALS
# Rising edges without the derates of the constraints, so that skew and
# insertion are the tree's own. Insertion counts from the reference pin,
# through the test mux, the divider in x and the glitch-free mux.
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late 1.0 $kind
}
set_propagated_clock [all_clocks]
set failures 0
foreach domain {tap_clk core_clk} {
  set sinks [sinks_of $domain]
  if {[llength $sinks] == 0} {
    puts "CLOCK FAIL  no sinks of $domain in $mode"
    exit 1
  }
  set earliest 1.0e9
  set latest  -1.0e9
  set spare_sinks {}
  set macro_pins 0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "CLOCK FAIL  no arrival at [get_full_name $pin] in $mode $corner"
      exit 1
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set first [get_full_name $pin]
    }
    if {$arrival > $latest} {
      set latest $arrival
      set last [get_full_name $pin]
    }
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr macro_pins
    }
    if {[string match spare_* [get_full_name $pin]]} {
      lappend spare_sinks [format "%s %.3f" [get_full_name $pin] $arrival]
    }
  }
  set skew [expr {$latest - $earliest}]
  set limit $insertion_limit
  if {$domain eq "core_clk" && $mode eq "x" && $corner eq "slow"} { set limit $core_x_slow_goal }
  set verdict ok
  if {$skew > $skew_limit || $latest > $limit} {
    set verdict OVER
    incr failures
  }
  puts [format "ROW %-5s %-5s %-9s %6d %4d %9.3f %9.3f %7.3f  %s" $mode $corner $domain [llength $sinks] \
          $macro_pins $earliest $latest $skew $verdict]
  puts "    earliest $first"
  puts "    latest   $last"
  foreach sink $spare_sinks {
    puts "    spare    $sink"
  }
}

# CLOCK SLEWS
# The constraints' transition limits bind the pins of the trees as well
# (buffers, gates, muxes, lockup latches and clock pins), so every pin that
# carries a clock is held to the limit that the timer gives it.
set clock_pins 0
foreach pin [get_pins -hierarchical *] {
  if {[llength [get_property $pin clocks]]} { incr clock_pins }
}
if {$clock_pins == 0} {
  puts "CLOCK FAIL  no pin carries a clock in $mode $corner"
  exit 1
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_ports -quiet [get_full_name $source]] ne ""} { lappend clock_ports [get_full_name $source] }
  }
}
with_output_to_variable report { report_check_types -max_slew -violators }
set over {}
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> name limit slew slack]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
  if {$pin eq ""} {
    # a port: only a clock's own port belongs to a tree
    if {[get_ports -quiet $name] eq "" && [get_ports -quiet [string map {[ \\[ ] \\]} $name]] eq ""} {
      puts "CLOCK FAIL  slew report names $name, which is neither a pin nor a port"
      exit 1
    }
    if {$name in $clock_ports} { lappend over [format "%s %.3f ns over %.3f" $name $slew $limit] }
    continue
  }
  if {[llength [get_property $pin clocks]]} { lappend over [format "%s %.3f ns over %.3f" $name $slew $limit] }
}
puts [format "SLEW %-5s %-5s %d clock pins, %d over their limit" $mode $corner $clock_pins [llength $over]]
foreach pin [lrange $over 0 9] {
  puts "CLOCK FAIL  clock slew $pin"
}
puts "parasitics $parasitics"
