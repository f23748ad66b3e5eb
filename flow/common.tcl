source flow/settings.tcl

set build $::env(DLM_BUILD)
set mode  [expr {[info exists ::env(DLM_MODE)] ? $::env(DLM_MODE) : "g"}]
set_thread_count $threads

proc read_kit {{corners slow}} {
  global tech_lef cell_lef kit macro_cells
  read_lef $tech_lef

  # The platform's estimate script rewrites the via layers' resistance in
  # the database (2 Ohm a cut against the technology's 20), and a saved
  # stage keeps that value, so the technology's values are kept here for
  # the extraction, as sign-off sets them.
  set ::cut_resistance {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} { dict set ::cut_resistance [$layer getName] [$layer getResistance] }
  }
  read_lef $cell_lef
  foreach macro $macro_cells {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      read_liberty $lib
    }
  }
}

# Opens the database that a stage left, with the libraries and the
# constraints of one mode, or of several modes as scenes at the given
# corners.
proc open_stage {name {modes ""} {corners slow}} {
  global build mode
  read_kit $corners
  read_db $build/$name.odb
  if {$modes eq ""} {
    read_sdc flow/dlm_$mode.sdc
    return
  }
  foreach scene_mode $modes {
    read_sdc -mode $scene_mode flow/dlm_$scene_mode.sdc
  }
  set ::scene_corners {}
  foreach corner $corners {
    foreach scene_mode $modes {
      define_scene ${scene_mode}_$corner -mode $scene_mode -liberty [set ::${corner}_libs]
      dict set ::scene_corners ${scene_mode}_$corner $corner
    }
  }
}

# CORNER PARASITICS
# Sign-off reads one extraction with the capacitance scaled by corner
# (corner_capacitance), so the estimates and our own extraction are scaled
# alike in each scene. The estimates take the platform's values for the
# typical corner.
proc read_estimates {{scaled 1}} {
  global platform corner_capacitance
  source $platform/setRC.tcl
  if {!$scaled || ![info exists ::scene_corners]} return
  set handle [open $platform/setRC.tcl]
  set lines [split [read $handle] "\n"]
  close $handle
  dict for {scene corner} $::scene_corners {
    set factor [dict get $corner_capacitance $corner]
    foreach line $lines {
      if {![regexp {^(set_(?:layer|wire)_rc .*-capacitance )(\S+)(.*)$} $line -> head capacitance tail]} continue
      eval "$head[expr {$capacitance * $factor}]$tail -corner $scene"
    }
  }
}

# Writes the extraction and reads it into each scene with its corner's
# capacitance unit, as sign-off does.
proc read_extraction {spef} {
  global corner_capacitance
  write_spef $spef
  set handle [open $spef]
  set text [read $handle]
  close $handle
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} { error "$spef: no C_UNIT line of 1 PF" }
  set read {}
  dict for {scene corner} $::scene_corners {
    set scaled [file rootname $spef]_$corner.spef
    if {$corner ni $read} {
      set handle [open $scaled w]
      puts -nonewline $handle [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $corner_capacitance $corner] PF"]
      close $handle
      lappend read $corner
    }
    read_spef -corner $scene $scaled
  }
}

# Reads the constraints of every mode again, once the clock trees stand,
# so that the port budgets count from the mean arrival at the registers.
proc read_constraints_again {modes} {
  set ::clock_tree_built 1
  foreach scene_mode $modes {
    read_sdc -mode $scene_mode flow/dlm_$scene_mode.sdc
  }
  foreach scene_mode $modes {
    set_mode $scene_mode
    set_propagated_clock [all_clocks]
  }
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}

proc hook {name} {
  if {[info exists ::env(DLM_HOOKS)] && [file exists $::env(DLM_HOOKS)/$name.tcl]} {
    source $::env(DLM_HOOKS)/$name.tcl
  }
}

proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {um} {
  expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Instances whose names match, in the order of their names.
proc instances_like {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -index 0 $found] { lindex $pair 1 }
}

proc macros_like {pattern} {
  lmap inst [instances_like $pattern] { if {![[$inst getMaster] isBlock]} continue; set inst }
}

proc box_of {inst} {
  set box [$inst getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# The macro channels by name, found from the macros: each pending pair's
# channel without its mouths, and the channel between the histogram and
# statistics rows without its west mouth.
proc channel_boxes {} {
  global mouth_depth macro_halo
  set block [ord::get_db_block]
  set channels [dict create]
  set banks [macros_like u_pending.*]
  foreach side {west east} lower [list [lindex $banks 0] [lindex $banks 2]] upper [list [lindex $banks 1] [lindex $banks 3]] {
    lassign [box_of $lower] x0 - x1 y0
    lassign [box_of $upper] - y1
    dict set channels pending_$side [list [expr {$x0 + $mouth_depth}] [expr {$y0 + $macro_halo}] \
      [expr {$x1 - $mouth_depth}] [expr {$y1 - $macro_halo}]]
  }
  set histograms [concat [macros_like u_hist_latency.*] [macros_like u_hist_jitter.*]]
  set statistics [macros_like u_stats.*]
  set row_x0 [lindex [lsort -real [lmap macro [concat $histograms $statistics] { lindex [box_of $macro] 0 }]] 0]
  set row_y0 [lindex [box_of [lindex $statistics 0]] 3]
  set row_y1 [lindex [box_of [lindex $histograms 0]] 1]
  set core_x1 [microns [[$block getCoreArea] xMax]]
  dict set channels rows [list [expr {$row_x0 + $mouth_depth}] [expr {$row_y0 + $macro_halo}] $core_x1 \
    [expr {$row_y1 - $macro_halo}]]
  return $channels
}

# Whether sign-off's last run judged the layout of this DEF, by the hash
# that its report records for the final DEF.
proc judged_by_signoff {def} {
  global signoff_parasitics
  set report [file join [file dirname $signoff_parasitics] report.json]
  if {![file exists $report]} { return 0 }
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {![regexp "\"[string map {. \\.} $def]\": \"(\[0-9a-f\]+)\"" $text -> judged]} { return 0 }
  expr {$judged eq [lindex [exec sha256sum $def] 0]}
}
