source flow/common.tcl

# Hand-off views of the final layout. The layout views and the constraints
# come from one session; each timing view comes from a session of its own
# with one corner loaded, since with several the fast view gets the slow
# clock to output.
set final   $::env(DLM_FINAL)
set handoff $::env(DLM_HANDOFF)
set view    $::env(DLM_VIEW)

# Sign-off's extraction of the corner where its last run judged this
# layout, else our own from the kit's rules, which has one corner only.
proc read_parasitics {corner} {
  global signoff_parasitics platform build final
  set files [glob -nocomplain $signoff_parasitics/${corner}*.spef]
  if {[llength $files] && [judged_by_signoff $build/$final.def]} {
    read_spef [lindex $files 0]
    return [lindex $files 0]
  }
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  return ""
}

if {$view eq "layout"} {
  read_kit
  read_db $build/$final.odb

  # LAYOUT
  write_abstract_lef -bloat_occupied_layers $handoff/dlm.lef
  write_verilog -remove_cells $fill_cells $handoff/dlm.v

  # PARASITICS
  foreach corner {slow typ fast} {
    set spef [read_parasitics $corner]
    if {$spef ne ""} {
      file copy -force $spef $handoff/dlm_$corner.spef
    } else {
      write_spef $handoff/dlm_$corner.spef
    }
  }

  # CONSTRAINTS
  # Each mode's constraints as the layout resolves them, with the port
  # budgets against the registers' mean clock arrival.
  set ::clock_tree_built 1
  foreach scene_mode {g x shift} {
    read_sdc -mode $scene_mode flow/dlm_$scene_mode.sdc
    set_mode $scene_mode
    set_propagated_clock [all_clocks]
    write_sdc -mode $scene_mode $handoff/dlm_$scene_mode.sdc
  }
  exit
}

# TIMING VIEW
# From constraints without the input driver, which the model would
# otherwise count into every arc.
set corner $::env(DLM_VIEW_CORNER)
set mode   $::env(DLM_MODE)
read_kit $corner
read_db $build/$final.odb
read_parasitics $corner
set ::clock_tree_built 1
read_sdc $::env(DLM_VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name dlm_${mode}_$corner -cell_name dlm $handoff/dlm_${mode}_$corner.lib
