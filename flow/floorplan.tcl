source flow/common.tcl

read_kit
read_verilog $build/synth/dlm.v
link_design dlm
read_sdc flow/dlm_$mode.sdc

set db    [ord::get_db]
set block [ord::get_db_block]

# OUTLINE
set site_width  0.48
set row_height  3.78
set core_w [expr {round($core_width / $site_width) * $site_width}]
set core_h [expr {round($core_height / $row_height) * $row_height}]
lassign $core_margin margin_x margin_y
set die_w  [expr {$core_w + 2 * $margin_x}]
set die_h  [expr {$core_h + 2 * $margin_y}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_w}]
set core_y1 [expr {$core_y0 + $core_h}]

initialize_floorplan -site $site -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks on the cells' grid, which the kit's defaults miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch $site_width -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# KEEP-OUT
# The chip's process and temperature monitor: no cells, rows, routing or
# grid on any layer.
lassign $keepout_size keepout_w keepout_h
set keepout [list [expr {$die_w / 2 - $keepout_w / 2}] 0.0 [expr {$die_w / 2 + $keepout_w / 2}] $keepout_h]
lassign $keepout kx0 ky0 kx1 ky1

create_blockage -region $keepout
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [dbu $kx0] [dbu $ky0] [dbu $kx1] [dbu $ky1]
  }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [dbu $ky1] || [$box xMax] <= [dbu $kx0] || [$box xMin] >= [dbu $kx1]} continue
  set name   [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set pitch  [$row getSpacing]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y  [$box yMin]
  odb::dbRow_destroy $row
  set left_sites [expr {([dbu $kx0] - $x0) / $pitch}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $x0 $y $orient HORIZONTAL $left_sites $pitch
  }
  set east_x [expr {$x0 + int(ceil(([dbu $kx1] - $x0) / double($pitch))) * $pitch}]
  set right_sites [expr {($x1 - $east_x) / $pitch}]
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $east_x $y $orient HORIZONTAL $right_sites $pitch
  }
}

# MACROS
# Pending banks: two pairs flush with the south edge on either side of the
# keep-out, the lower bank of each pair flipped so that both face the
# channel between them, where the bank slices sit.
proc place_macro_at {inst x y orient} {
  set x [expr {round($x / 0.005) * 0.005}]
  set y [expr {round($y / 0.005) * 0.005}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

set banks [macros_like u_pending.*]
if {[llength $banks] != 4} { error "expected 4 pending banks, found [llength $banks]" }
lassign [macro_size [lindex $banks 0]] bank_w bank_h
set west_pair_x [expr {$kx0 - $macro_gap - $bank_w}]
set east_pair_x [expr {$kx1 + $macro_gap}]
set upper_y [expr {$core_y0 + $bank_h + $bank_channel}]
foreach {inst x y orient} [list \
    [lindex $banks 0] $west_pair_x $core_y0 MX \
    [lindex $banks 1] $west_pair_x $upper_y R0 \
    [lindex $banks 2] $east_pair_x $core_y0 MX \
    [lindex $banks 3] $east_pair_x $upper_y R0] {
  place_macro_at $inst $x $y $orient
}

# Histograms side by side along the north edge, flush with the east edge,
# pins south; statistics below them, pins north, across a shared channel.
set histograms [concat [macros_like u_hist_latency.*] [macros_like u_hist_jitter.*]]
set statistics [macros_like u_stats.*]
if {[llength $histograms] != 2 || [llength $statistics] != 2} { error "expected 2 histogram and 2 statistics macros" }
lassign [macro_size [lindex $histograms 0]] hist_w hist_h
lassign [macro_size [lindex $statistics 0]] stats_w stats_h
set hist_y  [expr {$core_y1 - $hist_h}]
set stats_y [expr {$hist_y - $row_channel - $stats_h}]
place_macro_at [lindex $histograms 0] [expr {$core_x1 - $hist_w}] $hist_y R0
place_macro_at [lindex $histograms 1] [expr {$core_x1 - 2 * $hist_w - $row_gap}] $hist_y R0
place_macro_at [lindex $statistics 0] [expr {$core_x1 - $stats_w}] $stats_y MX
place_macro_at [lindex $statistics 1] [expr {$core_x1 - 2 * $stats_w - $row_gap}] $stats_y MX

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNEL MOUTHS
# Soft blockages keep the open ends of the wide channels and the whole of
# the narrow ones free of cells, so that routes can enter.
proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
}

set bank_channel_y0 [expr {$core_y0 + $bank_h}]
set bank_channel_y1 [expr {$upper_y}]
foreach pair_x [list $west_pair_x $east_pair_x] {
  soft_blockage $pair_x $bank_channel_y0 [expr {$pair_x + $mouth_depth}] $bank_channel_y1
  soft_blockage [expr {$pair_x + $bank_w - $mouth_depth}] $bank_channel_y0 [expr {$pair_x + $bank_w}] $bank_channel_y1
}
set row_west [expr {$core_x1 - 2 * max($hist_w, $stats_w) - $row_gap}]
soft_blockage $row_west [expr {$stats_y + $stats_h}] [expr {$row_west + $mouth_depth}] $hist_y
soft_blockage [expr {$core_x1 - $hist_w - $row_gap}] $hist_y [expr {$core_x1 - $hist_w}] $core_y1
soft_blockage [expr {$core_x1 - $stats_w - $row_gap}] $stats_y [expr {$core_x1 - $stats_w}] [expr {$stats_y + $stats_h}]

# PINS
# The pin file lists each edge's groups in order; buses are written
# [msb:lsb] and expand from the msb.
proc expand_pins {words} {
  set pins {}
  foreach word $words {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base high low]} {
      for {set bit $high} {$bit >= $low} {incr bit -1} { lappend pins "$base\[$bit\]" }
    } else {
      lappend pins $word
    }
  }
  return $pins
}

set edge_pins [dict create west {} east {} north {}]
set pin_handle [open $pin_file]
foreach line [split [read $pin_handle] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} continue
  set words [regexp -all -inline {\S+} $line]
  dict lappend edge_pins [lindex $words 0] {*}[expand_pins [lrange $words 1 end]]
}
close $pin_handle

proc snap {value step} { expr {round($value / $step) * $step} }

set west [dict get $edge_pins west]
set west_pitch [dict get $pin_pitch west]
set middle [lsearch $west ref_2g5]
set index 0
foreach pin $west {
  set y [snap [expr {$die_h / 2 + ($middle - $index) * $west_pitch}] 0.42]
  place_pin -pin_name $pin -layer [dict get $pin_layers west] -location [list 0.0 $y] -force_to_die_boundary
  incr index
}

set east [dict get $edge_pins east]
set east_pitch [dict get $pin_pitch east]
set east_top [expr {$stats_y - $macro_gap}]
set index 0
foreach pin $east {
  set y [snap [expr {$east_top - $index * $east_pitch}] 0.42]
  place_pin -pin_name $pin -layer [dict get $pin_layers east] -location [list $die_w $y] -force_to_die_boundary
  incr index
}

set north [dict get $edge_pins north]
set north_pitch [dict get $pin_pitch north]
set index 0
foreach pin $north {
  set x [snap [expr {$north_pin_start + $index * $north_pitch}] $site_width]
  place_pin -pin_name $pin -layer [dict get $pin_layers north] -location [list $x $die_h] -force_to_die_boundary
  incr index
}

set unplaced [lmap bterm [$block getBTerms] { if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue; $bterm getName }]
if {[llength $unplaced]} { error "pins missing from $pin_file: $unplaced" }

# CLOCK MUXES
# The test muxes, gates and joins of the reference clocks sit just inside
# the west edge beside the reference pins; the APB test mux sits by its pin.
proc place_cell {inst x y} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[dbu $y] < [$box yMin] || [dbu $y] >= [$box yMax]} continue
    if {[dbu $x] < [$box xMin] || [dbu $x] >= [$box xMax]} continue
    set pitch [$row getSpacing]
    set width [[$inst getMaster] getWidth]
    set x_site [expr {[$box xMin] + ((min([dbu $x], [$box xMax] - $width) - [$box xMin]) / $pitch) * $pitch}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x_site [$box yMin]
    $inst setPlacementStatus FIRM
    return [microns [[$inst getMaster] getWidth]]
  }
  error "no row at $x $y for [$inst getName]"
}

set mux_cells [concat [instances_like u_clocks.u_test_1g] [instances_like u_clocks.u_test_2g5] \
                 [instances_like u_clocks.u_test_div2] [instances_like u_clocks.u_*_mux.u_gate*] \
                 [instances_like u_clocks.u_*_mux.u_join]]
set x [expr {$core_x0 + $mux_column}]
set y [expr {$die_h / 2}]
foreach inst $mux_cells {
  set width [place_cell $inst $x $y]
  set x [expr {$x + $width + 2 * $site_width}]
  if {$x > $core_x0 + $mux_column + 30.0} {
    set x [expr {$core_x0 + $mux_column}]
    set y [expr {$y - $row_height}]
  }
}

set apb_pin [[$block findBTerm apb_clk] getBBox]
place_cell [lindex [instances_like u_clocks.u_test_apb] 0] [expr {$core_x1 - $mux_column}] [microns [$apb_pin yMin]]

# CLOCK TRUNK
# core_clk runs east from its mux on a spine of strong buffers along the
# die's mid-line. Taps hang on the spine between its buffers, and the
# branch buffers beside it feed the macro channels: down into each pending
# pair's channel and up through the gap in the statistics row into the
# channel between the rows. The tree builder later builds the levels
# below the taps and branches. The spine buffers stand far apart, because
# a buffer costs more than the wire between them.
set join [lindex [instances_like u_clocks.u_core_mux.u_join] 0]
set port_net [[$join findITerm X] getNet]
if {[$port_net getName] ne "core_clk_out"} { error "core_clk does not drive core_clk_out directly" }
set trunk_master [$db findMaster $trunk_cell]
set root [odb::dbNet_create $block core_clk_root]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root
}

proc trunk_buffer {name x y input} {
  global trunk_master
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $trunk_master $name]
  place_cell $buffer $x $y
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_clock]
  [$buffer findITerm X] connect $net
  return $net
}

set spine_y [expr {$die_h / 2 + $row_height}]
set spine_x0 [expr {$core_x0 + $mux_column + 40.0}]
set spine {}
set net $root
set index 0
for {set x $spine_x0} {$x < $core_x1 - 20.0} {set x [expr {$x + $trunk_spacing}]} {
  set net [trunk_buffer core_trunk_$index $x $spine_y $net]
  lappend spine [list $x $net]
  incr index
}
set ::trunk_nets [lmap pair $spine { [lindex $pair 1] getName }]

# The spine net that passes x, from the last spine buffer west of it.
proc spine_net {x} {
  set found [lindex $::spine 0 1]
  foreach pair $::spine {
    if {[lindex $pair 0] <= $x} { set found [lindex $pair 1] }
  }
  return $found
}

set index 0
for {set x [expr {$spine_x0 + $tap_spacing / 2}]} {$x < $core_x1 - 20.0} {set x [expr {$x + $tap_spacing}]} {
  trunk_buffer core_tap_$index $x $spine_y [spine_net $x]
  incr index
}

# A core narrower than the lattice leaves the east edge's logic far from
# the last tap, so it gets one of its own a quarter spacing in.
if {$core_x1 - ($x - $tap_spacing) > $tap_spacing / 2} {
  set x [expr {$core_x1 - $tap_spacing / 4}]
  trunk_buffer core_tap_$index $x $spine_y [spine_net $x]
  incr index
}

# The port buffer stands on the spine too, so that the spine nets stay
# straight; its own net runs down to the pin.
set port_buffer [odb::dbInst_create $block $trunk_master core_trunk_out]
place_cell $port_buffer [expr {$core_x1 - $mux_column}] $spine_y
[$port_buffer findITerm A] connect [lindex $spine end 1]
[$port_buffer findITerm X] connect $port_net

# Hangs the clock pins of the given macros on a branch buffer beside the
# spine at x.
proc branch {name macros x} {
  global spine_y row_height
  set net [trunk_buffer core_branch_$name $x [expr {$spine_y - $row_height}] [spine_net $x]]
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
}

branch pending_west [lrange $banks 0 1] [expr {$west_pair_x + $bank_w}]
branch pending_east [lrange $banks 2 3] $east_pair_x
branch rows [concat $histograms $statistics] [expr {$core_x1 - $stats_w - $row_gap / 2}]

# The trunk's cells stay as placed; the tap and branch nets stay free for
# the tree builder.
set_dont_touch [lmap inst [instances_like core_*] { $inst getName }]
hook floorplan

save_stage 2_floorplan
