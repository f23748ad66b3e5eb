source flow/common.tcl

open_stage 3_pdn
set db    [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Each flop is rebuilt as the scan flop of its kind under the same name and
# nets, with its scan enable on scan_en. Scan data is stitched after the
# first global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_dfrbpq_\d$} $master]} {
    set scan_master [$db findMaster $scan_flop]
  } elseif {[regexp {^sg13g2_dfrbp_\d$} $master]} {
    set scan_master [$db findMaster sg13g2_sdfrbp_1]
  } else {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan flops: $swapped"

set plain [lmap inst [$block getInsts] { if {![regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} continue; $inst getName }]
if {[llength $plain]} { error "flops left without scan: [lrange $plain 0 4]" }

save_stage 4_scan
