#------------------------------------------------------------------------------
# wire_type_short.tcl  Bad inputs of the wire_type.tcl self-test
#------------------------------------------------------------------------------
# Wires with ops that the detailed router does not write and wire_type.tcl
# does not write again faithfully: wire_type_set must stop on each with an
# error.

# A short path: an op that wire_type.tcl does not handle
proc wire_type_bad_short {net x y} {
  set tech [ord::get_db_tech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer M2] ROUTED
  set start [$encoder addPoint $x $y]
  $encoder addPoint [expr {$x + 1080}] $y
  $encoder newPathShort $start [$tech findLayer M3] ROUTED
  $encoder addPoint $x $y
  $encoder addPoint $x [expr {$y + 1080}]
  $encoder end
  return $wire
}

# A path from a junction: the decoder gives the junction's point as a point
# of its own, which would be written again as an extra point, so the
# comparison of the wire before and after must stop it
proc wire_type_bad_junction {net x y} {
  set tech [ord::get_db_tech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer M2] ROUTED
  set start [$encoder addPoint $x $y]
  $encoder addPoint [expr {$x + 1080}] $y
  $encoder newPath $start ROUTED
  $encoder addPoint $x [expr {$y + 1080}]
  $encoder end
  return $wire
}
