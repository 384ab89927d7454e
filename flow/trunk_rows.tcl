#------------------------------------------------------------------------------
# trunk_rows.tcl  Clock-trunk cells out of the gcell rows of the M6 straps
#------------------------------------------------------------------------------
# The trunk is routed on M5 to M7, so its only horizontal layer is M6. In the
# two gcell rows under each M6 strap pair route_prepare.tcl keeps back the
# M6 capacity that the straps really take, and no trunk wire at double
# spacing fits there. The global router routes in two dimensions first and
# then gives the layers: a net whose pins all lie in such a row runs along
# it, finds no M6 to put the run on, and is given M4 below its layer range
# (run r13: 111.7 um of M4 guides on 8 trunk nets, 17 trunk nets stripped
# of their rule, and the detailed router drew the trunk on M4 there). Each
# cell on a trunk net whose trunk pins lie in such a row is moved to the
# nearest row outside it, at the same x, onto sites inside a row that no
# fixed cell and no cell moved before it takes, and is held (FIRM) while
# the placement is legalised around it, so that the legaliser moves the
# other cells out of its way and not it back into the band. Cells that the
# legaliser pushes into a band are moved in the next round, six rounds at
# most, and the ones left are listed; the moved cells are then released
# (PLACED). On the tree database of run r16 the first round moved all 393
# cells with pins in the bands, the next three 56, 12 and 1 that the
# legaliser had pushed in, and none was left, with at most 3.7 um of
# displacement. Without the hold (commit 2910a13, run r15) the legaliser put
# 170 of them back. The ECO leaves cells where they are (eco.tcl sets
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

# Trunk pins of inst that lie in a band
proc trunk_pins_in_band {inst ndr bands} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getNonDefaultRule] != $ndr} {
      continue
    }
    set box [$iterm getBBox]
    if {[in_band [expr {([$box yMin] + [$box yMax]) / 2}] $bands]} {
      incr count
    }
  }
  return $count
}

# Cells on trunk nets with a trunk pin in a band
proc trunk_cells_in_bands {block ndr bands} {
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
      if {[trunk_pins_in_band $inst $ndr $bands] > 0} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return [dict values $cells]
}

proc trunk_cells_off_strap_rows {block margin_um} {
  set ndr [$block findNonDefaultRule clock_trunk]
  set bands [strap_gcell_bands $block $margin_um]
  set rows [row_spans $block]
  set taken [fixed_boxes $block $rows]
  set held {}
  set left 0
  for {set round 1} {$round <= 6} {incr round} {
    set cells [trunk_cells_in_bands $block $ndr $bands]
    if {[llength $cells] == 0} {
      break
    }
    lassign [move_trunk_cells $ndr $bands $rows taken $cells] moved shift
    puts [format "trunk_rows.tcl: round %d, %d M6 strap bands, %d trunk cells with pins in them, %d moved by %.2f rows on average" \
      $round [llength $bands] [llength $cells] [llength $moved] [expr {[llength $moved] ? double($shift) / [llength $moved] : 0}]]
    foreach inst $moved {
      $inst setPlacementStatus FIRM
    }
    set held [concat $held $moved]
    detailed_placement
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set left [trunk_cells_in_bands $block $ndr $bands]
  puts "trunk_rows.tcl: [llength $held] trunk cells moved in all, [llength $left] left with pins in the strap bands"
  foreach inst $left {
    puts "trunk_rows.tcl: left in a strap band: [$inst getName] ([[$inst getMaster] getName])"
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

# Each cell to the nearest row, up to six away, where its trunk pins leave
# the bands and its sites are free of fixed and already moved cells
proc move_trunk_cells {ndr bands rows taken_name cells} {
  upvar $taken_name taken
  set height [dict get $rows height]
  set moved {}
  set shift 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach k {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
      set ny [expr {$y + $k * $height}]
      if {![in_row $rows $x $width $ny]} {
        continue
      }
      set rect [list $x $ny [expr {$x + $width}] [expr {$ny + $height}]]
      if {[overlaps_any $rect $taken $ny]} {
        continue
      }
      $inst setOrient [dict get $rows orient $ny]
      $inst setLocation $x $ny
      if {[trunk_pins_in_band $inst $ndr $bands] == 0} {
        set best $k
        dict lappend taken $ny $rect
        break
      }
    }
    if {$best eq ""} {
      $inst setOrient $orient
      $inst setLocation $x $y
      continue
    }
    lappend moved $inst
    set shift [expr {$shift + abs($best)}]
  }
  return [list $moved $shift]
}
