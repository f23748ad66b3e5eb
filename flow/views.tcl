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
write_timing_model -library_name dlm_${mode}_$corner -cell_name dlm $handoff/dlm_${mode}_$corner.lib
