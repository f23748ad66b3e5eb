# Bad layout for the clock tree check: four sg13g2_dlygate4sd3_1 in series
# in front of port A's clock of one statistics memory, so that this pin
# arrives far behind the other core sinks.
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_cells {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(CLOCK_DEF)

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set memory ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    set memory $inst
    break
  }
}
set pin  [$memory findITerm A_CLK]
set net  [$pin getNet]
lassign [$memory getLocation] x y
$pin disconnect
for {set index 0} {$index < 4} {incr index} {
  set buffer [odb::dbInst_create $block $master case_clock_delay_$index]
  set output [odb::dbNet_create $block case_clock_delay_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x [expr {$y - 4000}]
  $buffer setPlacementStatus PLACED
  set net $output
}
$pin connect $net
puts "delayed [$memory getName]/A_CLK behind 4 delay cells"
write_def $::env(CLOCK_CASE_DEF)
