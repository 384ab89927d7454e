#------------------------------------------------------------------------------
# trunk_guides.tcl  Trunk guides below M5 lifted to the trunk's layers
#------------------------------------------------------------------------------
# The first global route gives the trunk nets no guide below M5 beyond the
# gcells of their pins (set_routing_layers -clock M5-M7), but the incremental
# routes after the clock edits of route_finish.tcl do: on r29's database
# 5_1_grt_routed.odb, written after the first route, holds none, and
# 5_1_grt.odb holds 76.4 um of M4 guides beyond one gcell on 10 trunk nets,
# among them the nets of the gates that the edits moved
# (clknet_leaf_2_clk 17.7 um, clknet_leaf_46_clk 10.8 um). The detailed
# router follows them: 45.98 of r29's 116.27 um of trunk wire below M5
# beyond pin access lay on the net's own guide.
#
# trunk_guides_up replaces each such guide of the given nets by one on the
# layer two above (M4 by M6, M3 by M5, M2 by M4), one gcell wider on each
# side across its direction, so that the detailed router may take the next
# row where straps or other trunk wires fill its own, and keeps the old
# layer and adds the layer between in the end gcells, so that the route
# still joins what met the old guide there. Guides within the gcells of the
# net's pins stay as they are. Returns the length lifted, in um.
proc trunk_guides_up {block nets} {
  set tech [[$block getDb] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set die [$block getDieArea]
  set lifted 0
  foreach net $nets {
    # Gcells of the net's pins
    set pin_cells {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend pin_cells [list [expr {[$box xMin] / $step_x}] [expr {[$box yMin] / $step_y}] \
                              [expr {([$box xMax] - 1) / $step_x}] [expr {([$box yMax] - 1) / $step_y}]]
    }
    set keep {}
    set add {}
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set level [$layer getRoutingLevel]
      set box [$guide getBox]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set record [list $layer [$guide getViaLayer] [list $x0 $y0 $x1 $y1] \
                    [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      set cx0 [expr {$x0 / $step_x}]
      set cy0 [expr {$y0 / $step_y}]
      set cx1 [expr {($x1 - 1) / $step_x}]
      set cy1 [expr {($y1 - 1) / $step_y}]
      set in_pin 0
      foreach cells $pin_cells {
        lassign $cells px0 py0 px1 py1
        if {$cx0 >= $px0 && $cx1 <= $px1 && $cy0 >= $py0 && $cy1 <= $py1} {
          set in_pin 1
          break
        }
      }
      if {$level < 2 || $level > 4 || $in_pin || ($cx0 == $cx1 && $cy0 == $cy1)} {
        lappend keep $record
        continue
      }
      set up [$tech findRoutingLayer [expr {$level + 2}]]
      set mid [$tech findRoutingLayer [expr {$level + 1}]]
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      if {$horizontal} {
        set wide [list $x0 [expr {max([$die yMin], $y0 - $step_y)}] $x1 [expr {min([$die yMax], $y1 + $step_y)}]]
        set ends [list [list $x0 $y0 [expr {$x0 + $step_x}] $y1] [list [expr {$x1 - $step_x}] $y0 $x1 $y1]]
        set lifted [expr {$lifted + double($x1 - $x0 - $step_x) / $dbu}]
      } else {
        set wide [list [expr {max([$die xMin], $x0 - $step_x)}] $y0 [expr {min([$die xMax], $x1 + $step_x)}] $y1]
        set ends [list [list $x0 $y0 $x1 [expr {$y0 + $step_y}]] [list $x0 [expr {$y1 - $step_y}] $x1 $y1]]
        set lifted [expr {$lifted + double($y1 - $y0 - $step_y) / $dbu}]
      }
      lappend add [list $up $up $wide 0 0 0]
      foreach end $ends {
        lappend add [list $layer $mid $end 0 0 [$guide isConnectedToTerm]]
        lappend add [list $mid $up $end 0 0 0]
      }
    }
    if {[llength $add] == 0} {
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach record [lreverse [concat $keep $add]] {
      lassign $record layer via_layer corners congested jumper term
      set rect [odb::Rect]
      $rect init {*}$corners
      set guide [odb::dbGuide_create $net $layer $via_layer $rect $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
  }
  return $lifted
}
