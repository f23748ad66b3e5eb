source flow/common.tcl

open_stage 2_floorplan
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, Metal5 straps across and TopMetal1 straps up the block,
# which are its supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width [dict get $strap_width Metal5] \
  -pitch [dict get $strap_pitch Metal5] -offset [dict get $strap_offset Metal5]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width [dict get $strap_width TopMetal1] \
  -pitch [dict get $strap_pitch TopMetal1] -offset [dict get $strap_offset TopMetal1] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# MACRO GRID
# The memories bring their supplies up on Metal4; Metal5 straps cross them.
define_pdn_grid -name macro_grid -macro -cells {RM_IHPSG13_.*} -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer Metal5 -width [dict get $strap_width Metal5] \
  -pitch [expr {[dict get $strap_pitch Metal5] / 2}] -offset [dict get $strap_offset Metal5]
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

# KEEP-OUT
# The grid generator does not cut its straps at a routing obstruction, so
# every supply shape that reaches into the keep-out is cut back here.
set keepout_box {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { set keepout_box [$blockage getBBox] }
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMax] <= [$keepout_box xMin] || [$sbox xMin] >= [$keepout_box xMax]} continue
      if {[$sbox yMax] <= [$keepout_box yMin] || [$sbox yMin] >= [$keepout_box yMax]} continue
      if {[$sbox isVia]} {
        odb::dbSBox_destroy $sbox
        continue
      }
      set layer [$sbox getTechLayer]
      set shape [$sbox getWireShapeType]
      set x0 [$sbox xMin]
      set y0 [$sbox yMin]
      set x1 [$sbox xMax]
      set y1 [$sbox yMax]
      odb::dbSBox_destroy $sbox
      if {[$layer getDirection] eq "HORIZONTAL"} {
        if {$x0 < [$keepout_box xMin]} { odb::dbSBox_create $swire $layer $x0 $y0 [$keepout_box xMin] $y1 $shape }
        if {$x1 > [$keepout_box xMax]} { odb::dbSBox_create $swire $layer [$keepout_box xMax] $y0 $x1 $y1 $shape }
      } else {
        if {$y1 > [$keepout_box yMax]} { odb::dbSBox_create $swire $layer $x0 [$keepout_box yMax] $x1 $y1 $shape }
      }
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
