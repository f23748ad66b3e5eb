# TIE SHARING
# Synthesis drives every constant pin from one tie cell, whose net then
# spans the die and crowds the macro channels. After global placement the
# loads of each constant are grouped by place: a load seeds a group, which
# takes the nearest free loads within tie_reach of the seed, up to
# tie_loads in all, and the tie cell stands beside the seed. A memory's
# pins group only among themselves, since its obstruction lies between
# them and any other load. The spare groups keep their own tie cells.
#
# The repairs would put buffers behind tie cells that drive a memory pin
# or a reset pin over some wire, for edges and noise that a constant does
# not have, so the new tie nets are dont_touch.

proc tie_load_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list [microns $x] [microns $y]
}

proc share_ties {} {
  global tie_loads tie_reach
  set block [ord::get_db_block]

  # loads by kind of constant and by owner: a memory or the rest
  set loads [dict create]
  set ties {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]] || [string match spare_* [$inst getName]]} continue
    lappend ties $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {$load eq $iterm} continue
        set owner [expr {[[[$load getInst] getMaster] isBlock] ? [[$load getInst] getName] : "cells"}]
        lassign [tie_load_place $load] x y
        dict lappend loads "[$master getName] $owner" [list $x $y $load]
      }
    }
  }

  set kept 0
  dict for {key members} $loads {
    set master [[ord::get_db] findMaster [lindex $key 0]]

    # buckets of tie_reach, so that every candidate of a seed lies in
    # the seed's bucket or one of its eight neighbours
    set buckets [dict create]
    set index 0
    foreach member $members {
      lassign $member x y
      dict lappend buckets "[expr {int(floor($x / $tie_reach))}] [expr {int(floor($y / $tie_reach))}]" $index
      incr index
    }
    set index 0
    set order {}
    foreach member $members {
      lappend order [list [lindex $member 0] $index]
      incr index
    }
    set order [lmap entry [lsort -real -index 0 $order] { lindex $entry 1 }]

    set taken [dict create]
    foreach seed $order {
      if {[dict exists $taken $seed]} continue
      lassign [lindex $members $seed] sx sy
      set column [expr {int(floor($sx / $tie_reach))}]
      set row    [expr {int(floor($sy / $tie_reach))}]
      set near {}
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set bucket "[expr {$column + $dx}] [expr {$row + $dy}]"
          if {![dict exists $buckets $bucket]} continue
          foreach other [dict get $buckets $bucket] {
            if {$other == $seed || [dict exists $taken $other]} continue
            lassign [lindex $members $other] ox oy
            set distance [expr {abs($ox - $sx) + abs($oy - $sy)}]
            if {$distance <= $tie_reach} { lappend near [list $distance $other] }
          }
        }
      }
      set group [list $seed]
      foreach candidate [lsort -real -index 0 $near] {
        if {[llength $group] >= $tie_loads} break
        lappend group [lindex $candidate 1]
      }

      # one new tie cell beside the seed drives the group
      set tie [odb::dbInst_create $block $master tie_shared_$kept]
      set net [odb::dbNet_create $block tie_shared_${kept}_net]
      $net setSigType SIGNAL
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
      }
      $tie setLocation [dbu $sx] [dbu $sy]
      $tie setPlacementStatus PLACED
      foreach member $group {
        dict set taken $member 1
        set load [lindex $members $member 2]
        $load disconnect
        $load connect $net
      }
      $net setDoNotTouch 1
      incr kept
    }
  }

  # the old tie cells and their nets, now without loads
  foreach inst $ties {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
      }
    }
    odb::dbInst_destroy $inst
  }
  global_connect
  puts "tie cells: [llength $ties] replaced by $kept, at most $tie_loads loads within $tie_reach um of each"
}

# TIE SETTLING
# The repairs move loads after the groups are made. A tie cell whose loads
# have drifted beyond tie_reach moves to their median, and a load still
# beyond reach from there gets a tie cell of its own beside it. Run ahead
# of each detailed placement that follows a repair.
proc tie_centre {inst} {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  list [microns [expr {$x + [$master getWidth] / 2}]] [microns [expr {$y + [$master getHeight] / 2}]]
}

proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# The first unused name of the form PREFIX_N for a cell, whose net is
# PREFIX_N_net. A net named as a cell would make its SPEF nodes (NET:N)
# read as that cell's pins.
proc free_tie_name {prefix} {
  set block [ord::get_db_block]
  set number 0
  while {[$block findInst ${prefix}_$number] ne "NULL" || [$block findNet ${prefix}_${number}_net] ne "NULL"} {
    incr number
  }
  return ${prefix}_$number
}

proc settle_ties {} {
  global tie_reach tie_loads
  set block [ord::get_db_block]
  set moved 0
  set added 0
  set joined 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]] || [string match spare_* [$inst getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set places {}
    foreach load [$net getITerms] {
      if {$load ne $output} { lappend places [concat [tie_load_place $load] [list $load]] }
    }
    if {![llength $places]} continue

    lassign [tie_centre $inst] tx ty
    set far 0
    foreach place $places {
      lassign $place x y
      if {abs($x - $tx) + abs($y - $ty) > $tie_reach} { set far 1 }
    }
    if {!$far} continue

    set mx [median [lmap place $places { lindex $place 0 }]]
    set my [median [lmap place $places { lindex $place 1 }]]
    $inst setLocation [dbu [expr {$mx - [microns [$master getWidth]] / 2}]] [dbu [expr {$my - [microns [$master getHeight]] / 2}]]
    incr moved
    set held [$net isDoNotTouch]
    foreach place $places {
      lassign $place x y load
      if {abs($x - $mx) + abs($y - $my) <= $tie_reach} continue

      # another tie cell of the same value with room, else a new one
      set nearest ""
      set best $tie_reach
      foreach other [$block getInsts] {
        if {$other eq $inst || [$other getMaster] ne $master || [string match spare_* [$other getName]]} continue
        lassign [tie_centre $other] ox oy
        set distance [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$distance >= $best} continue
        set other_net [[$other findITerm [[$output getMTerm] getName]] getNet]
        if {$other_net eq "NULL" || [llength [$other_net getITerms]] > $tie_loads} continue
        set memory 0
        foreach iterm [$other_net getITerms] {
          if {[[[$iterm getInst] getMaster] isBlock]} { set memory 1 }
        }
        if {!$memory} {
          set best $distance
          set nearest $other_net
        }
      }
      if {$nearest ne ""} {
        set other_held [$nearest isDoNotTouch]
        $net setDoNotTouch 0
        $nearest setDoNotTouch 0
        $load disconnect
        $load connect $nearest
        $net setDoNotTouch $held
        $nearest setDoNotTouch $other_held
        incr joined
        continue
      }

      set name [free_tie_name tie_settled]
      set tie [odb::dbInst_create $block $master $name]
      set own [odb::dbNet_create $block ${name}_net]
      $own setSigType SIGNAL
      [$tie findITerm [[$output getMTerm] getName]] connect $own
      $tie setLocation [dbu $x] [dbu $y]
      $tie setPlacementStatus PLACED
      $net setDoNotTouch 0
      $load disconnect
      $load connect $own
      $net setDoNotTouch $held
      $own setDoNotTouch 1
      incr added
    }
  }
  global_connect
  puts "tie cells: $moved moved to their loads, $joined loads beyond reach joined another, $added added"
}
