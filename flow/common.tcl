source flow/settings.tcl

set build $::env(DLM_BUILD)
set mode  [expr {[info exists ::env(DLM_MODE)] ? $::env(DLM_MODE) : "g"}]
set_thread_count $threads

proc read_kit {} {
  global tech_lef cell_lef kit macro_cells slow_libs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro $macro_cells {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

# Opens the database that a stage left, with the libraries and the
# constraints of one mode, or of several modes as scenes at the slow corner.
proc open_stage {name {modes ""}} {
  global build mode slow_libs
  read_kit
  read_db $build/$name.odb
  if {$modes eq ""} {
    read_sdc flow/dlm_$mode.sdc
    return
  }
  foreach scene_mode $modes {
    read_sdc -mode $scene_mode flow/dlm_$scene_mode.sdc
  }
  foreach scene_mode $modes {
    define_scene ${scene_mode}_slow -mode $scene_mode -liberty $slow_libs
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
