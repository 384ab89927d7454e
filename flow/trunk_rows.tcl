#------------------------------------------------------------------------------
# trunk_rows.tcl  Clock-trunk cells onto sites with free via stacks
#------------------------------------------------------------------------------
# The trunk is routed on M5 to M7, so its only horizontal layer is M6, and
# each trunk pin needs a via stack from M1 to M5. A trunk cell's site is
# faulty when one of its trunk pins
#  - lies in the two gcell rows under an M6 strap pair (a band), where no
#    trunk wire at double spacing fits on M6. The global router then runs a
#    net whose pins all lie in the band along it on M4 (run r13: 111.7 um of
#    M4 guides on 8 trunk nets).
#  - has its whole x range within 0.08 um of an M5 strap, so that its stack
#    cannot land on M5 at the trunk rule's spacing and steps aside below M5
#    (run r19: 25 such escapes, 9.15 um of the final figure).
#  - lies within 0.15 um in x (three M5 tracks) and 0.6 um in y (two rows) of
#    a trunk pin of another net, so that the two stacks and the M5 wire that
#    leaves one of them share a column (r19: 13 escapes under other trunk
#    wire, 6.72 um, most in the knots of the choice rows and the update and
#    override pipelines).
# Each cell on a faulty site goes to the nearest free site, up to six rows
# and 16 sites away, whose pins have no fault and which no fixed cell and no
# cell moved before it takes, and is held (FIRM) while the placement is
# legalised around it, so that the legaliser moves the other cells out of
# its way and not it back. Cells that the legaliser pushes onto faulty sites
# are moved in the next round, six rounds at most, and the ones left are
# listed; the moved cells are then released (PLACED). Without the hold
# (commit 2910a13, run r15) the legaliser put 170 of 393 cells back into the
# bands. The ECO leaves cells where they are (eco.tcl sets
# ::trunk_cells_stay).

# Rows of gcells, in dbu, that an M6 strap pair widened by margin touches
proc strap_gcell_bands {block margin_um} {
  set dbu [$block getDbUnitsPerMicron]
  set tile [$block getGCellTileSize]
  set margin [expr {round($margin_um * $dbu)}]
  set m6 [[ord::get_db_tech] findLayer M6]
  set bands {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] != $m6 || [$box getDX] < [$box getDY]} {
          continue
        }
        set lo [expr {(([$box yMin] - $margin) / $tile) * $tile}]
        set hi [expr {(([$box yMax] + $margin + $tile - 1) / $tile) * $tile}]
        lappend bands [list $lo $hi]
      }
    }
  }
  # Merge
  set merged {}
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band lo hi
    if {[llength $merged] > 0 && $lo <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($hi, [lindex $merged end 1])}]
    } else {
      lappend merged [list $lo $hi]
    }
  }
  return $merged
}

proc in_band {y bands} {
  foreach band $bands {
    if {$y >= [lindex $band 0] && $y < [lindex $band 1]} {
      return 1
    }
  }
  return 0
}

# M5 straps widened by reach, listed under each micron of x they touch
proc m5_strap_spans {block reach_um} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set m5 [[ord::get_db_tech] findLayer M5]
  set spans [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] != $m5 || [$box getDX] > [$box getDY]} {
          continue
        }
        set span [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}] [$box yMin] [$box yMax]]
        for {set bin [expr {[lindex $span 0] / $dbu}]} {$bin <= [lindex $span 1] / $dbu} {incr bin} {
          dict lappend spans $bin $span
        }
      }
    }
  }
  return $spans
}

# A pin is under a strap when its whole x range lies in a widened strap
proc under_m5_strap {box spans dbu} {
  lassign $box x1 y1 x2 y2
  set y [expr {($y1 + $y2) / 2}]
  set bin [expr {$x1 / $dbu}]
  if {![dict exists $spans $bin]} {
    return 0
  }
  foreach span [dict get $spans $bin] {
    lassign $span lo hi bottom top
    if {$x1 >= $lo && $x2 <= $hi && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

# Boxes of the trunk pins of inst, each with its net
proc trunk_pins {inst ndr} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getNonDefaultRule] != $ndr} {
      continue
    }
    set box [$iterm getBBox]
    lappend pins [list [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  return $pins
}

# Every trunk pin by bin of y, for the crowding test
proc trunk_pin_map {block ndr ctx} {
  set map [dict create]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] != $ndr} {
      continue
    }
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend map [expr {$y / [dict get $ctx crowd_y]}] \
        [list [[$iterm getInst] getName] [$net getName] $x $y]
    }
  }
  return $map
}

proc crowded {name net box map ctx} {
  lassign $box x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set reach_x [dict get $ctx crowd_x]
  set reach_y [dict get $ctx crowd_y]
  set bin [expr {$y / $reach_y}]
  foreach near [list [expr {$bin - 1}] $bin [expr {$bin + 1}]] {
    if {![dict exists $map $near]} {
      continue
    }
    foreach pin [dict get $map $near] {
      lassign $pin other other_net px py
      if {$other ne $name && $other_net ne $net && abs($px - $x) < $reach_x && abs($py - $y) < $reach_y} {
        return 1
      }
    }
  }
  return 0
}

# Faults of the site that inst stands on: a trunk pin in an M6 strap band,
# a trunk pin whose via stack would land on an M5 strap, or a trunk pin of
# another net so close that the two stacks share an M5 column
proc site_faults {inst ndr ctx map} {
  set faults {}
  set name [$inst getName]
  foreach pin [trunk_pins $inst $ndr] {
    lassign $pin net box
    if {[in_band [expr {([lindex $box 1] + [lindex $box 3]) / 2}] [dict get $ctx bands]]} {
      lappend faults band
    }
    if {[under_m5_strap $box [dict get $ctx spans] [dict get $ctx dbu]]} {
      lappend faults strap
    }
    if {[crowded $name $net $box $map $ctx]} {
      lappend faults crowd
    }
  }
  return [lsort -unique $faults]
}

# Cells on trunk nets whose site has a fault
proc misplaced_trunk_cells {block ndr ctx map} {
  set cells [dict create]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] != $ndr} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $cells [$inst getName]] || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      set faults [site_faults $inst $ndr $ctx $map]
      if {[llength $faults] > 0} {
        dict set cells [$inst getName] [list $inst $faults]
      }
    }
  }
  return [dict values $cells]
}

proc trunk_site_context {block margin_um} {
  set dbu [$block getDbUnitsPerMicron]
  set ctx [dict create dbu $dbu]
  dict set ctx bands [strap_gcell_bands $block $margin_um]
  # A V4 landing at the trunk rule's spacing from the strap: half the M5
  # width, double spacing and the landing's end extension
  dict set ctx spans [m5_strap_spans $block 0.08]
  # Three M5 tracks apart, and two rows up or down
  dict set ctx crowd_x [expr {round(0.15 * $dbu)}]
  dict set ctx crowd_y [expr {round(0.6 * $dbu)}]
  return $ctx
}

proc trunk_cells_to_free_sites {block margin_um} {
  set ndr [$block findNonDefaultRule clock_trunk]
  set ctx [trunk_site_context $block $margin_um]
  set rows [row_spans $block]
  set taken [fixed_boxes $block $rows]
  set held {}
  for {set round 1} {$round <= 6} {incr round} {
    set map [trunk_pin_map $block $ndr $ctx]
    set cells [misplaced_trunk_cells $block $ndr $ctx $map]
    if {[llength $cells] == 0} {
      break
    }
    set counts [dict create band 0 strap 0 crowd 0]
    foreach cell $cells {
      foreach fault [lindex $cell 1] {
        dict incr counts $fault
      }
    }
    lassign [move_trunk_cells $ndr $ctx map $rows taken [lmap cell $cells {lindex $cell 0}]] moved shift
    puts [format "trunk_rows.tcl: round %d, %d trunk cells on faulty sites (%d band, %d strap, %d crowd), %d moved by %.2f um on average" \
      $round [llength $cells] [dict get $counts band] [dict get $counts strap] [dict get $counts crowd] \
      [llength $moved] [expr {[llength $moved] ? $shift / [llength $moved] : 0}]]
    foreach inst $moved {
      $inst setPlacementStatus FIRM
    }
    set held [concat $held $moved]
    detailed_placement
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set left [misplaced_trunk_cells $block $ndr $ctx [trunk_pin_map $block $ndr $ctx]]
  puts "trunk_rows.tcl: [llength $held] trunk cells moved in all, [llength $left] left on faulty sites"
  foreach cell $left {
    lassign $cell inst faults
    puts "trunk_rows.tcl: left on a faulty site: [$inst getName] ([[$inst getMaster] getName]): $faults"
  }
  return [llength $left]
}

# Row height, orientation and the x spans of the rows at each y
proc row_spans {block} {
  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set box [$row getBBox]
    dict set rows orient $y [$row getOrient]
    dict lappend rows span,$y [list [$box xMin] [$box xMax]]
    dict set rows height [[$row getSite] getHeight]
    dict set rows site [[$row getSite] getWidth]
    if {![dict exists $rows base] || $y < [dict get $rows base]} {
      dict set rows base $y
    }
  }
  return $rows
}

proc in_row {rows x width y} {
  if {![dict exists $rows span,$y]} {
    return 0
  }
  foreach span [dict get $rows span,$y] {
    if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# Boxes of the fixed cells (taps, macros), listed under each row y they touch
proc fixed_boxes {block rows} {
  set height [dict get $rows height]
  set base [dict get $rows base]
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set first [expr {$base + (([$box yMin] - $base) / $height) * $height}]
    for {set y $first} {$y < [$box yMax]} {incr y $height} {
      dict lappend boxes $y $rect
    }
  }
  return $boxes
}

proc overlaps_any {rect boxes y} {
  if {![dict exists $boxes $y]} {
    return 0
  }
  lassign $rect a b c d
  foreach box [dict get $boxes $y] {
    lassign $box e f g h
    if {$a < $g && $e < $c && $b < $h && $f < $d} {
      return 1
    }
  }
  return 0
}

# Each cell to the nearest free site, up to six rows and 16 sites away,
# where its trunk pins have no fault. Sites that fixed and already moved
# cells take are not used.
proc move_trunk_cells {ndr ctx map_name rows taken_name cells} {
  upvar $taken_name taken
  upvar $map_name map
  set height [dict get $rows height]
  set site [dict get $rows site]
  set dbu [dict get $ctx dbu]
  set offsets {}
  foreach k {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    for {set step -16} {$step <= 16} {incr step} {
      if {$k != 0 || $step != 0} {
        lappend offsets [list $k $step [expr {abs($k) * $height + abs($step) * $site}]]
      }
    }
  }
  set offsets [lsort -integer -index 2 $offsets]
  set moved {}
  set shift 0.0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set width [[$inst getMaster] getWidth]
    set name [$inst getName]
    if {[llength [site_faults $inst $ndr $ctx $map]] == 0} {
      continue
    }
    set best ""
    foreach offset $offsets {
      lassign $offset k step distance
      set nx [expr {$x + $step * $site}]
      set ny [expr {$y + $k * $height}]
      if {![in_row $rows $nx $width $ny]} {
        continue
      }
      set rect [list $nx $ny [expr {$nx + $width}] [expr {$ny + $height}]]
      if {[overlaps_any $rect $taken $ny]} {
        continue
      }
      $inst setOrient [dict get $rows orient $ny]
      $inst setLocation $nx $ny
      if {[llength [site_faults $inst $ndr $ctx $map]] == 0} {
        set best $distance
        dict lappend taken $ny $rect
        break
      }
    }
    if {$best eq ""} {
      $inst setOrient $orient
      $inst setLocation $x $y
      continue
    }
    # The pin map follows the move
    foreach bin [dict keys $map] {
      dict set map $bin [lsearch -all -inline -not -index 0 [dict get $map $bin] $name]
    }
    foreach pin [trunk_pins $inst $ndr] {
      lassign $pin net box
      set px [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
      set py [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
      dict lappend map [expr {$py / [dict get $ctx crowd_y]}] [list $name $net $px $py]
    }
    lappend moved $inst
    set shift [expr {$shift + double($best) / $dbu}]
  }
  return [list $moved $shift]
}
