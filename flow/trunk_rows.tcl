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
# nearest row outside it, at the same x, and the placement is legalised.
# The legaliser puts some back where the rows outside are full; those are
# moved again, three rounds at most, and the ones left are listed. On r13's
# tree database 393 of the trunk cells had pins in the bands and 170 were
# left; the global route then gave no trunk net a guide below M5 and took
# no net's rule off. The ECO leaves cells where they are (eco.tcl sets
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
  array set row_orient {}
  set height 0
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set row_orient($y) [$row getOrient]
    set height [[$row getSite] getHeight]
  }
  for {set round 1} {$round <= 3} {incr round} {
    set left [move_trunk_cells $block $ndr $bands row_orient $height $round]
    if {$left == 0} {
      break
    }
  }
  return $left
}

proc move_trunk_cells {block ndr bands row_orient_name height round} {
  upvar $row_orient_name row_orient
  set cells [trunk_cells_in_bands $block $ndr $bands]
  set moved 0
  set shift 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set best ""
    foreach k {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
      set ny [expr {$y + $k * $height}]
      if {![info exists row_orient($ny)]} {
        continue
      }
      $inst setOrient $row_orient($ny)
      $inst setLocation $x $ny
      if {[trunk_pins_in_band $inst $ndr $bands] == 0} {
        set best $k
        break
      }
    }
    if {$best eq ""} {
      $inst setOrient $orient
      $inst setLocation $x $y
      continue
    }
    incr moved
    set shift [expr {$shift + abs($best)}]
  }
  puts [format "trunk_rows.tcl: round %d, %d M6 strap bands, %d trunk cells with pins in them, %d moved by %.2f rows on average" \
    $round [llength $bands] [llength $cells] $moved [expr {$moved ? double($shift) / $moved : 0}]]
  detailed_placement
  set left [trunk_cells_in_bands $block $ndr $bands]
  puts "trunk_rows.tcl: round $round, after legalisation [llength $left] trunk cells with pins in the strap bands"
  foreach inst $left {
    puts "trunk_rows.tcl: round $round, left in a strap band: [$inst getName] ([[$inst getMaster] getName])"
  }
  return [llength $left]
}
