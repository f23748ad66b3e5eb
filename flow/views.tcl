source flow/common.tcl

set final   $::env(DLM_FINAL)
set handoff $::env(DLM_HANDOFF)
set view    $::env(DLM_VIEW)
set_thread_count $::env(DLM_VIEW_THREADS)

if {$view eq "layout"} {
  read_kit
  read_db $build/$final.odb
  set block [ord::get_db_block]

  # KEEP-OUT
  # The layout blocks the monitor's area on every layer, TopMetal2 too.
  # The abstract must leave it open instead, and TopMetal2 to the chip, so
  # the blockages go before the abstract is written (this session saves
  # nothing).
  set keepout {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend keepout [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    odb::dbObstruction_destroy $obstruction
  }
  set keepout [lsort -unique $keepout]
  if {[llength $keepout] != 1} {
    error "expected one keep-out box in the routing blockages, found: $keepout"
  }
  lassign [lindex $keepout 0] keep_x0 keep_y0 keep_x1 keep_y1
  if {$keep_y0 != 0} {
    error "the keep-out $keepout does not touch the south edge"
  }

  # ABSTRACT
  set draft $::env(DLM_VIEW_WORK)/dlm.lef.draft
  write_abstract_lef -bloat_occupied_layers $draft

  # Every layer in use is closed by one rectangle over the die. Each is
  # replaced by three around the keep-out, which touches the south edge.
  set die_x1 [microns [[$block getDieArea] xMax]]
  set die_y1 [microns [[$block getDieArea] yMax]]
  set around [list "0 0 $keep_x0 $die_y1" "$keep_x1 0 $die_x1 $die_y1" "$keep_x0 $keep_y1 $keep_x1 $die_y1"]
  set abstract [open $draft]
  set lef [open $handoff/dlm.lef w]
  set in_obstructions 0
  set closed 0
  while {[gets $abstract line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} { set in_obstructions 1 }
    if {$in_obstructions && [lindex $words 0] eq "END"} { set in_obstructions 0 }
    if {$in_obstructions && [lindex $words 0] eq "RECT"} {
      lassign [lrange $words 1 4] x0 y0 x1 y1
      if {$x0 != 0 || $y0 != 0 || $x1 != $die_x1 || $y1 != $die_y1} {
        error "obstruction $x0 $y0 $x1 $y1 does not cover the die; the abstract's form has changed"
      }
      foreach box $around {
        puts $lef "     RECT  $box ;"
      }
      incr closed
      continue
    }
    puts $lef $line
  }
  close $abstract
  close $lef
  file delete $draft
  puts "abstract: $closed layers closed around the keep-out $keep_x0 $keep_y0 $keep_x1 $keep_y1"

  # NETLISTS
  # Fill, tap and decap cells only for the chip's LVS. Antenna diodes stay
  # in both, because the extraction connects their pins and their input
  # capacitance loads the nets, as in sign-off's own timing netlist.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach terminal [$master getMTerms] {
        incr signals [expr {[$terminal getSigType] ni {POWER GROUND}}]
      }
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || !$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $handoff/dlm.v
  write_verilog -include_pwr_gnd $handoff/dlm_lvs.v
  exit
}

# CONSTRAINTS
# Each mode as the layout resolves it, in a session of its own, so that
# the file needs neither the flow's nor sign-off's procedures. The port
# budgets count from the register nearest the mean clock arrival at the
# slow corner, named as a reference pin.
if {$view eq "constraints"} {
  read_kit slow
  read_db $build/$final.odb
  read_spef $handoff/dlm_slow.spef
  set ::clock_tree_built 1
  read_sdc flow/dlm_$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc $handoff/dlm_$mode.sdc
  exit
}

# TIMING VIEW
# One corner loaded, since with several the fast view gets the slow clock
# to output. The constraints have no input driver, which the model would
# otherwise count into every arc.
set corner $::env(DLM_VIEW_CORNER)
read_kit $corner
read_db $build/$final.odb
read_spef $handoff/dlm_$corner.spef
read_sdc $::env(DLM_VIEW_SDC)
set model $handoff/dlm_${mode}_$corner.lib
write_timing_model -library_name dlm_${mode}_$corner -cell_name dlm $model
if {$mode ne "x"} {
  exit
}

# FORWARDED CLOCK IN X
# In x core_clk_out comes from ref_2g5 through the divider register, and
# the model writer follows a clock through gates only, so the pin gets no
# arc. The chip times the record port against this pin, so the arc is
# added from the timer's arrivals of core_clk_out at the pin.
set file [open $model]
set liberty [read $file]
close $file
set pin_start [string first "pin(\"core_clk_out\") \{" $liberty]
set pin_end [string first "\n    \}\n" $liberty $pin_start]
set reference_start [string first "pin(\"ref_2g5\") \{" $liberty]
if {$pin_start < 0 || $pin_end < 0 || $reference_start < 0} {
  error "no pin core_clk_out or ref_2g5 in $model"
}
set pin_block [string range $liberty $pin_start $pin_end]
if {[string first "timing()" $pin_block] >= 0} {
  error "the model writer now writes an arc on core_clk_out in $model; drop this step"
}
if {![regexp {rise_capacitance : ([0-9.]+);} $pin_block -> pin_capacitance]
    || ![regexp {max_capacitance : ([0-9.]+);} $pin_block -> max_capacitance]
    || ![regexp -start $reference_start {max_transition : ([0-9.]+);} $liberty -> max_transition]} {
  error "no capacitance, load limit or ref_2g5 transition limit in $model"
}

# The loads are those that the writer gives this pin in g, the pin's own
# capacitance and then shares of its limit, and the transitions are the
# kit's below the limit of ref_2g5 and the limit itself, which the mode's
# constraints may set below the kit's last points.
set loads [list $pin_capacitance]
foreach share {0.078 0.13 0.216 0.36 0.6 1.0} {
  lappend loads [format %.5f [expr {$share * $max_capacitance}]]
}
set transitions [lmap transition {0 0.0966 0.174 0.3294 0.6408 1.263} {
  if {$transition >= $max_transition} continue
  set transition
}]
lappend transitions $max_transition

# The model's delay arcs carry no derate, since the chip applies its own.
unset_timing_derate
sta::find_timing
set port [get_ports core_clk_out]
set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
set fall_edge [lindex [[get_clocks core_clk_out] waveform] 1]
foreach transition $transitions {
  set_input_transition $transition [get_ports ref_2g5]
  foreach side {min max} {
    set row($side,rise) {}
    set row($side,fall) {}
  }
  foreach load $loads {
    set_load -pin_load [expr {$load - $pin_capacitance}] $port
    sta::find_timing
    foreach side {min max} {
      set rise [[sta::vertex_worst_arrival_path_rf $vertex rise $side] arrival]
      set fall [[sta::vertex_worst_arrival_path_rf $vertex fall $side] arrival]
      lappend row($side,rise) [format %.5f [expr {$rise * 1e9}]]
      lappend row($side,fall) [format %.5f [expr {($fall - $fall_edge) * 1e9}]]
      if {$transition == 0} {
        lappend slew($side,rise) [format %.5f [get_property $port slew_${side}_rise]]
        lappend slew($side,fall) [format %.5f [get_property $port slew_${side}_fall]]
      }
    }
  }
  foreach side {min max} {
    lappend delay($side,rise) "\"[join $row($side,rise) ,]\""
    lappend delay($side,fall) "\"[join $row($side,fall) ,]\""
  }
}

# Early times go in the group with an sdf_cond, as in the writer's own arcs.
set arcs ""
foreach side {min max} {
  append arcs "      timing() \{\n"
  append arcs "        related_pin : \"ref_2g5\";\n"
  append arcs "        timing_type : rising_edge;\n"
  if {$side eq "min"} {
    append arcs "        sdf_cond : \"1'b1\";\n"
  }
  foreach edge {rise fall} {
    append arcs "        cell_${edge}(forwarded_clock_delay) \{\n"
    append arcs "          values([join $delay($side,$edge) ",\\\n                 "]);\n"
    append arcs "        \}\n"
    append arcs "        ${edge}_transition(forwarded_clock_transition) \{\n"
    append arcs "          values(\"[join $slew($side,$edge) ,]\");\n"
    append arcs "        \}\n"
  }
  append arcs "      \}\n"
}
set templates "  lu_table_template(forwarded_clock_delay) \{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1(\"[join $transitions ,]\");
    index_2(\"[join $loads ,]\");
  \}
  lu_table_template(forwarded_clock_transition) \{
    variable_1 : total_output_net_capacitance;
    index_1(\"[join $loads ,]\");
  \}
"
set liberty [string replace $liberty $pin_end $pin_end "\n$arcs"]
set first_template [string first "  lu_table_template(" $liberty]
set liberty [string range $liberty 0 $first_template-1]$templates[string range $liberty $first_template end]
set file [open $model w]
puts -nonewline $file $liberty
close $file
puts "forwarded clock: arc ref_2g5 to core_clk_out added to $model"
