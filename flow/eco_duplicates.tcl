source flow/common.tcl

# The ECO opens release 1.1's final database, applies the netlist edits
# that the edit list names, and writes a database of its own. Start cells
# keep their places and masters; only fill gives way to new cells.
set out   $::env(DLM_ECO_OUT)
set edits $::env(DLM_ECO_EDITS)
file mkdir $out

open_stage 10_eco {g x shift} {slow fast}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_constraints_again {g x shift}
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

proc report_state {} {
  report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# START CELLS
# Places of every cell but fill, to prove afterwards that none moved.
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}
puts "eco: [dict size $start_places] start cells"

remove_fillers
global_route -start_incremental

# EDITS
set new_cells {}
set touched_nets {}

proc eco_net {name} {
  global block touched_nets
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists"
  }
  lappend touched_nets [odb::dbNet_create $block $name]
}

proc eco_cell {name master pins} {
  global block new_cells touched_nets
  set library_cell [[ord::get_db] findMaster $master]
  if {$library_cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $library_cell $name]
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "eco: no net $net_name for $name/$pin"
    }
    [$inst findITerm $pin] connect $net
    lappend touched_nets $net
  }
  lappend new_cells $inst
}

proc eco_move {inst_name pin net_name} {
  global block touched_nets
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  lappend touched_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
}

source $edits
global_connect
puts "eco: [llength $new_cells] cells added by the edit list"

# PLACEMENT OF NEW CELLS
# Each new cell starts at the mean place of the cells that its output
# drives, and legalizing moves it to the nearest free sites, with every
# other cell locked.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc place_near_loads {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[output_net $inst] getITerms] {
    set other [$iterm getInst]
    if {$other ne $inst && [$iterm isInputSignal]} {
      set box [$other getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "eco: [$inst getName] drives nothing"
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}

proc legalize_new {} {
  global block start_places
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"
        && [$inst getPlacementStatus] ne "FIRM"} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach item $locked {
    [lindex $item 0] setPlacementStatus [lindex $item 1]
  }
}

# A new cell that drives another new cell waits until that one stands.
set waiting $new_cells
while {[llength $waiting]} {
  set next {}
  foreach inst $waiting {
    set ready 1
    foreach iterm [[output_net $inst] getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $waiting [$iterm getInst]] >= 0} {
        set ready 0
      }
    }
    if {$ready} {
      place_near_loads $inst
    } else {
      lappend next $inst
    }
  }
  if {[llength $next] == [llength $waiting]} {
    error "eco: new cells drive each other in a loop"
  }
  set waiting $next
}
legalize_new

# ROUTING
proc route_changed {nets report} {
  global fill_cells antenna_cell antenna_margin
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $report -verbose 1
  check_antennas
}

proc read_parasitics {} {
  global out platform
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $out/eco.spef
  read_spef $out/eco.spef
}

route_changed $touched_nets $out/route.drc.rpt
read_parasitics
report_state

# REPAIR
# Only new cells and buffers on the changed nets may be needed here. Start
# cells are held, so that repair adds buffers and never resizes or moves a
# cell of release 1.1.
set misses [expr {[worst_slack -max] < $setup_margin || [worst_slack -min] < 0.0}]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: setup [format %.3f [worst_slack -max]], hold [format %.3f [worst_slack -min]], slew and load misses $limits"
if {$misses || $limits} {
  set_dont_touch [get_cells *]
  foreach inst $new_cells {
    unset_dont_touch [get_cells [$inst getName]]
  }
  set before [llength [$block getInsts]]
  global_route -start_incremental
  repair_design -cap_margin $load_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin 0.0
  unset_dont_touch [get_cells *]
  set repaired {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
      lappend repaired $inst
    }
  }
  puts "eco: repair added [llength $repaired] cells"
  legalize_new
  set repaired_nets {}
  foreach inst $repaired {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        lappend repaired_nets [$iterm getNet]
      }
    }
  }
  route_changed $repaired_nets $out/repair.drc.rpt
  read_parasitics
  report_state
}

filler_placement $fill_cells
global_connect
hook route

# FROZEN CELLS
# No start cell may have moved, changed its master or gone.
set moved 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "eco: start cell $name removed"
    incr moved
  } elseif {[list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $place} {
    puts "eco: start cell $name moved or resized"
    incr moved
  }
}
puts "eco: start cells moved, resized or removed $moved"
if {$moved} {
  error "eco: start cells changed"
}

write_db $out/dlm.odb
write_def $out/dlm.def
write_verilog $out/dlm.v
puts "eco: done"
