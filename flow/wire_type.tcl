#------------------------------------------------------------------------------
# wire_type.tcl  Routed wires of a net marked FIXED or ROUTED
#------------------------------------------------------------------------------
# The detailed router takes a net as fixed when the first path of its wire
# is FIXED as it reads the database, and then neither rips it up nor
# redraws it; the other nets are drawn round it. A net that an earlier
# detailed route of the same session drew is not read again that way: the
# router wrote every such wire again (run r39). wire_type_set writes the net's wire again,
# op by op, with every path of the given type, and leaves its geometry as it
# was. wire_stream gives the decoded ops without their types, so that a
# caller can compare the wire before and after. An op that the wires of this
# flow do not hold (a short or virtual wire) stops it with an error.

# Decoded ops of a wire, one record each:
#   path LAYER TYPE RULE | junction ID TYPE RULE | point X Y JID |
#   point_ext X Y EXT JID | via VIA JID | tech_via VIA JID | rect DX1 DY1 DX2 DY2 |
#   iterm ITERM | bterm BTERM
proc wire_ops {wire} {
  # The decoder gives no rectangle to Tcl, so the rectangles are read from
  # the wire's raw ops, in order: a rect op (14 in the low five bits of its
  # opcode) holds deltaX1, and three operand ops (11) deltaY1, deltaX2 and
  # deltaY2
  set rects {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      set rect [list [$wire getData $index]]
      for {set operand 1} {$operand <= 3} {incr operand} {
        if {([$wire getOpcode [expr {$index + $operand}]] & 0x1f) != 11} {
          error "wire_type.tcl: rectangle of net [[$wire getNet] getName] without its operands"
        }
        lappend rect [$wire getData [expr {$index + $operand}]]
      }
      lappend rects $rect
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  set op [$decoder next]
  while {$op != $odb::dbWireDecoder_END_DECODE} {
    set next_op {}
    switch -- $op \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION {
        set layer [$decoder getLayer]
        set type [$decoder getWireType]
        set junction [expr {$op == $odb::dbWireDecoder_JUNCTION ? [$decoder getJunctionValue] : {}}]
        # A rule op that follows belongs to this path
        set next_op [$decoder next]
        set rule NULL
        if {$next_op == $odb::dbWireDecoder_RULE} {
          set rule [$decoder getRule]
          set next_op {}
        }
        if {$op == $odb::dbWireDecoder_PATH} {
          lappend ops [list path $layer $type $rule]
        } else {
          lappend ops [list junction $junction $type $rule]
        }
      } \
      $odb::dbWireDecoder_POINT {
        lassign [$decoder getPoint] x y
        lappend ops [list point $x $y [$decoder getJunctionId]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint_ext] x y ext
        lappend ops [list point_ext $x $y $ext [$decoder getJunctionId]]
      } \
      $odb::dbWireDecoder_VIA {
        lappend ops [list via [$decoder getVia] [$decoder getJunctionId]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend ops [list tech_via [$decoder getTechVia] [$decoder getJunctionId]]
      } \
      $odb::dbWireDecoder_RECT {
        if {[llength $rects] == 0} {
          error "wire_type.tcl: more rectangles decoded than read on net [[$wire getNet] getName]"
        }
        lappend ops [list rect {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      } \
      $odb::dbWireDecoder_ITERM {
        lappend ops [list iterm [$decoder getITerm]]
      } \
      $odb::dbWireDecoder_BTERM {
        lappend ops [list bterm [$decoder getBTerm]]
      } \
      default {
        error "wire_type.tcl: op $op of net [[$wire getNet] getName] not handled"
      }
    if {$next_op eq {}} {
      set op [$decoder next]
    } else {
      set op $next_op
    }
  }
  if {[llength $rects] > 0} {
    error "wire_type.tcl: fewer rectangles decoded than read on net [[$wire getNet] getName]"
  }
  return $ops
}

# The ops without wire types and junction ids, to compare two wires
proc wire_stream {wire} {
  set stream {}
  foreach record [wire_ops $wire] {
    switch -- [lindex $record 0] {
      path      { lappend stream [list path [[lindex $record 1] getName] [lindex $record 3]] }
      junction  { lappend stream [list junction [lindex $record 3]] }
      point     { lappend stream [lrange $record 0 2] }
      point_ext { lappend stream [lrange $record 0 3] }
      via       { lappend stream [list via [[lindex $record 1] getName]] }
      tech_via  { lappend stream [list tech_via [[lindex $record 1] getName]] }
      iterm     { lappend stream [list iterm [[lindex $record 1] getId]] }
      bterm     { lappend stream [list bterm [[lindex $record 1] getId]] }
      default   { lappend stream $record }
    }
  }
  return $stream
}

# Type of the first path of the net's wire, or NONE without a wire
proc wire_first_type {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return NONE
  }
  return [lindex [lsearch -inline -index 0 [wire_ops $wire] path] 2]
}

# Writes the net's wire again with every path of the given type (FIXED or
# ROUTED); returns 1 when the net has a wire
proc wire_type_set {net type} {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return 0
  }
  set ops [wire_ops $wire]
  set before [wire_stream $wire]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  foreach record $ops {
    switch -- [lindex $record 0] {
      path {
        lassign $record - layer - rule
        if {$rule == "NULL"} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      }
      junction {
        lassign $record - junction - rule
        if {![dict exists $ids $junction]} {
          error "wire_type.tcl: junction $junction of net [$net getName] before its point"
        }
        if {$rule == "NULL"} {
          $encoder newPath [dict get $ids $junction] $type
        } else {
          $encoder newPath [dict get $ids $junction] $type $rule
        }
      }
      point {
        lassign $record - x y id
        dict set ids $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $record - x y ext id
        dict set ids $id [$encoder addPoint $x $y $ext]
      }
      via {
        lassign $record - via id
        dict set ids $id [$encoder addVia $via]
      }
      tech_via {
        lassign $record - via id
        dict set ids $id [$encoder addTechVia $via]
      }
      rect {
        lassign $record - x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
      }
      iterm {
        $encoder addITerm [lindex $record 1]
      }
      bterm {
        $encoder addBTerm [lindex $record 1]
      }
    }
  }
  $encoder end
  if {[wire_stream $wire] ne $before} {
    error "wire_type.tcl: wire of net [$net getName] changed when written as $type"
  }
  if {[wire_first_type $net] ne $type} {
    error "wire_type.tcl: wire of net [$net getName] not written as $type"
  }
  return 1
}
