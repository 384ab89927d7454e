#------------------------------------------------------------------------------
# leaf_split.tcl  Clock pins of a leaf net split by position behind buffers
#------------------------------------------------------------------------------
# Used by the ECO stage on the routed database. The tree stage
# (cts_finish.tcl) applies the same grouping with its own estimate.

proc leaf_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of pins, cut at the widest gap along the longer side of their box
# until every group is at most span (database units) across
proc leaf_groups {sinks span} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [leaf_pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || max($width, $height) <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted {}
  foreach iterm $sinks x $xs y $ys {
    lappend sorted [list $iterm [expr {$axis == 0 ? $x : $y}]]
  }
  set sorted [lsort -integer -index 1 $sorted]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i 1] - [lindex $sorted [expr {$i - 1}] 1]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set low [lmap entry [lrange $sorted 0 [expr {$cut - 1}]] {lindex $entry 0}]
  set high [lmap entry [lrange $sorted $cut end] {lindex $entry 0}]
  return [concat [leaf_groups $low $span] [leaf_groups $high $span]]
}

# One buffer of the given master for a group of pins of one net, at the
# group's centre; returns the buffer
proc leaf_group_buffer {block net master group name} {
  set sum_x 0
  set sum_y 0
  foreach iterm $group {
    lassign [leaf_pin_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $master $name]
  set leaf [odb::dbNet_create $block ${name}_net]
  $leaf setSigType CLOCK
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $leaf
  }
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $net
    } elseif {[$pin isOutputSignal]} {
      $pin connect $leaf
    }
  }
  $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}
