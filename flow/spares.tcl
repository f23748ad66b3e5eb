# SPARE CELLS
# Groups of unused cells for a later metal-only change (doc/plan.rst, Spare
# cells). They are placed and fixed before global placement, so that the
# design places around them. Every input is tied low, which holds each
# spare flop in reset with its clock low; outputs are left open. The cells
# and their tie nets are dont_touch, so that no repair sizes, buffers or
# removes them, and the flop sits on no scan chain and no clock tree.
#
# Groups stand on a diamond lattice: rows spare_pitch apart, points
# 2 * spare_pitch apart in a row, every other row shifted by spare_pitch.
# A point of the core is then at most spare_pitch from a lattice point,
# measured along x plus y. A group goes to the free place nearest its
# lattice point; a point that only macros surround gets none. Free row area
# still farther than spare_reach from a group of every kind then gets a
# group of its own, until none is left.

# The group's cells in placement order: master and instance suffix.
proc spare_cells {} {
  global spare_group
  set cells {}
  foreach {master count} $spare_group {
    regsub {^sg13g2_} $master {} kind
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [list $master ${kind}_$n]
    }
  }
  return $cells
}

# Input pins to tie, of one master.
proc spare_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { lappend pins [$mterm getName] }
  }
  return $pins
}

# The group's shape: cells in rows of at most spare_group_width, tie
# cells last. Returns {width rows {master suffix dx row} ...} in sites and
# rows.
proc spare_layout {} {
  global spare_group_width spare_tie spare_tie_fanout
  set db [ord::get_db]
  set site [dbu 0.48]
  set limit [expr {int($spare_group_width / 0.48)}]
  set cells [spare_cells]
  set inputs 0
  foreach cell $cells {
    incr inputs [llength [spare_inputs [$db findMaster [lindex $cell 0]]]]
  }
  set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  for {set n 0} {$n < $ties} {incr n} {
    lappend cells [list $spare_tie tielo_$n]
  }
  set placed {}
  set row 0
  set x 0
  set width 0
  foreach cell $cells {
    set w [expr {[[$db findMaster [lindex $cell 0]] getWidth] / $site}]
    if {$x > 0 && $x + $w > $limit} {
      incr row
      set x 0
    }
    lappend placed [list {*}$cell $x $row]
    incr x $w
    set width [expr {max($width, $x)}]
  }
  return [list $width [expr {$row + 1}] $placed]
}

# Boxes in database units that a group may not overlap: macros with their
# halo, blockages, and the fixed cells of the clock trunk and muxes. Cells
# only placed so far, the tie cells, move aside in placement. With cells
# 0, the fixed cells are left out, for the row samples.
proc spare_obstacles {{cells 1}} {
  global macro_halo
  set block [ord::get_db_block]
  set halo [dbu $macro_halo]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set macro [[$inst getMaster] isBlock]
    if {!$macro && !$cells} continue
    set box [$inst getBBox]
    set margin [expr {$macro ? $halo : 0}]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Row segments by their lower edge: a dict from y to {x0 x1 orient} of
# each segment, since rows stop at the macros.
proc spare_rows {} {
  set rows [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $rows
}

# Whether a row segment at y holds x0 to x1.
proc row_holds {y x0 x1} {
  global spare_row_list
  if {![dict exists $spare_row_list $y]} { return 0 }
  foreach segment [dict get $spare_row_list $y] {
    lassign $segment s0 s1
    if {$s0 <= $x0 && $x1 <= $s1} { return 1 }
  }
  return 0
}

proc row_orient {y} {
  global spare_row_list
  lindex [dict get $spare_row_list $y] 0 2
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
  }
  return 0
}

# Lower left corner of a free place for a group of w sites and h rows
# nearest (x, y) along x plus y, searched within radius, or "" if there
# is none. A group keeps one site clear on either side.
proc spare_place_near {x y w h radius} {
  global spare_row_list spare_busy spare_origin_x
  set site [dbu 0.48]
  set row_h [dbu 3.78]
  set best ""
  set best_d ""
  set want [expr {$x - $w * $site / 2}]
  set want [expr {$spare_origin_x + round(($want - $spare_origin_x) / double($site)) * $site}]
  set span [expr {int($radius / $site) + 1}]
  foreach ry [lsort -integer [dict keys $spare_row_list]] {
    set dy [expr {abs($ry + $h * $row_h / 2 - $y)}]
    if {$dy > $radius || ($best_d ne "" && $dy >= $best_d)} continue
    for {set s 0} {$s <= $span} {incr s} {
      if {$best_d ne "" && $s * $site + $dy >= $best_d} break
      foreach sign {1 -1} {
        if {$s == 0 && $sign < 0} continue
        set gx [expr {$want + $sign * $s * $site}]
        set x0 [expr {$gx - $site}]
        set x1 [expr {$gx + ($w + 1) * $site}]
        set d [expr {abs($gx + $w * $site / 2 - $x) + $dy}]
        if {$d > $radius} continue
        set ok 1
        for {set k 0} {$k < $h} {incr k} {
          if {![row_holds [expr {$ry + $k * $row_h}] $x0 $x1]} { set ok 0; break }
        }
        if {!$ok} continue
        if {[overlaps [list $x0 $ry $x1 [expr {$ry + $h * $row_h}]] $spare_busy]} continue
        set best [list $gx $ry]
        set best_d $d
        break
      }
    }
  }
  return $best
}

proc spare_group_create {index gx gy layout} {
  global spare_row_list spare_busy spare_centres spare_tie_fanout
  set db [ord::get_db]
  set block [ord::get_db_block]
  set site [dbu 0.48]
  set row_h [dbu 3.78]
  lassign $layout width rows cells
  set name [format spare_%03d $index]
  set ties {}
  set inputs {}
  foreach cell $cells {
    lassign $cell master_name suffix dx row
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${name}_$suffix]
    set y [expr {$gy + $row * $row_h}]
    $inst setOrient [row_orient $y]
    $inst setLocation [expr {$gx + $dx * $site}] $y
    $inst setPlacementStatus FIRM
    if {[string match tielo_* $suffix]} {
      lappend ties $inst
    } else {
      foreach pin [spare_inputs $master] { lappend inputs [$inst findITerm $pin] }
      set box [$inst getBBox]
      dict lappend spare_centres $master_name \
        [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set n 0
  foreach tie $ties {
    set net [odb::dbNet_create $block ${name}_tie_$n]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$n * $spare_tie_fanout}] [expr {($n + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    incr n
  }
  lappend spare_busy [list [expr {$gx - $site}] $gy [expr {$gx + ($width + 1) * $site}] [expr {$gy + $rows * $row_h}]]
}

# Whether a spare of every kind lies within reach of (x, y), measured
# along x plus y.
proc spare_covered {x y reach} {
  global spare_centres
  dict for {kind centres} $spare_centres {
    set found 0
    foreach centre $centres {
      lassign $centre cx cy
      if {abs($cx - $x) + abs($cy - $y) <= $reach} { set found 1; break }
    }
    if {!$found} { return 0 }
  }
  return 1
}

proc insert_spares {} {
  global spare_row_list spare_busy spare_centres spare_pitch spare_reach spare_sample spare_origin_x
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set layout [spare_layout]
  lassign $layout width rows
  set site [dbu 0.48]
  set row_h [dbu 3.78]
  set spare_row_list [spare_rows]
  set spare_origin_x [$core xMin]
  set spare_busy [spare_obstacles]
  set spare_centres [dict create]
  set pitch [dbu $spare_pitch]
  set reach [dbu $spare_reach]
  set groups 0

  # LATTICE
  set j 0
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    set start [expr {[$core xMin] + $pitch / 2 + ($j % 2 ? $pitch : 0)}]
    for {set x $start} {$x < [$core xMax]} {incr x [expr {2 * $pitch}]} {
      set place [spare_place_near $x $y $width $rows [expr {$pitch / 2}]]
      if {$place eq ""} continue
      spare_group_create $groups {*}$place $layout
      incr groups
    }
    incr j
  }
  set lattice $groups

  # GAPS
  # Row area not under an obstacle, sampled every spare_sample along the
  # rows, that is beyond reach gets a group at the nearest free place. The
  # samples are held to the reach less a step, so that cells between them
  # and at the ends of the rows are within reach too.
  set step [dbu $spare_sample]
  set reach [expr {$reach - $step}]
  set obstacles [spare_obstacles 0]
  set open {}
  dict for {ry segments} $spare_row_list {
    set cy [expr {$ry + $row_h / 2}]
    foreach segment $segments {
      lassign $segment rx0 rx1
      for {set x [expr {$rx0 + $step / 2}]} {$x < $rx1} {incr x $step} {
        if {[overlaps [list $x $ry [expr {$x + 1}] [expr {$ry + $row_h}]] $obstacles]} continue
        lappend open [list $x $cy]
      }
    }
  }
  foreach point $open {
    lassign $point x y
    if {[spare_covered $x $y $reach]} continue
    set place [spare_place_near $x $y $width $rows [expr {$reach / 2}]]
    if {$place eq ""} {
      set place [spare_place_near $x $y $width $rows $reach]
    }
    if {$place eq ""} {
      puts "spares: no free place near ([microns $x], [microns $y])"
      continue
    }
    spare_group_create $groups {*}$place $layout
    incr groups
  }
  set far 0
  foreach point $open {
    if {![spare_covered {*}$point $reach]} { incr far }
  }

  # DONT TOUCH
  set cells 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setDoNotTouch 1
    incr cells
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
  }
  puts "spares: $groups groups ($lattice on the lattice, [expr {$groups - $lattice}] in gaps), $cells cells,\
    [llength $open] row samples, $far beyond [microns $reach] um"
  if {$far} { error "spares: $far row samples beyond reach" }
}
