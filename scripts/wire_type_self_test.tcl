#------------------------------------------------------------------------------
# wire_type_self_test.tcl  Self-test of flow/wire_type.tcl
#------------------------------------------------------------------------------
# Run as: openroad -no_splash -exit scripts/wire_type_self_test.tcl, with
# WIRE_TYPE_ODB naming a placed database. On nets without wires it draws a
# wire of the ops that the detailed router writes (paths with and without a
# rule, tech vias, a point with an extension and a patch rectangle), writes
# it FIXED and ROUTED again and compares the raw ops, and draws the two bad
# wires of tests/cases/wire_type_short.tcl, on which wire_type_set must
# stop with an error: before it writes the short one, and after it has
# written the one with a junction, whose comparison fails (the trunk stage
# then stops without writing its database). Prints PASS or FAIL for each
# case and exits 1 on any FAIL.
set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow wire_type.tcl]
source [file join $root tests cases wire_type_short.tcl]

if {![info exists ::env(WIRE_TYPE_ODB)] || ![file exists $::env(WIRE_TYPE_ODB)]} {
  puts "FAIL  wire_type self-test: no database in WIRE_TYPE_ODB"
  exit 1
}
read_db $::env(WIRE_TYPE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Three signal nets without wires
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] == "NULL"
      && [llength [$net getITerms]] >= 2} {
    lappend nets $net
    if {[llength $nets] == 3} {
      break
    }
  }
}
if {[llength $nets] < 3} {
  puts "FAIL  wire_type self-test: no three nets without wires"
  exit 1
}
lassign $nets good_net short_net junction_net
set core [$block getCoreArea]
set x [expr {[$core xMin] + 10000}]
set y [expr {[$core yMin] + 10000}]

proc raw_ops {wire} {
  set ops {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend ops [list [$wire getOpcode $index] [$wire getData $index]]
  }
  return $ops
}

set failed 0

# Good wire
set wire [odb::dbWire_create $good_net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 2160}] $y
$encoder addTechVia [$tech findVia VIA23]
$encoder addPoint [expr {$x + 2160}] [expr {$y + 1080}] 36
$encoder addRect -18 -18 18 18
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y - 1080}]
$encoder end
set before [raw_ops $wire]
set streams [wire_stream $wire]
if {[catch {wire_type_set $good_net FIXED} message]} {
  puts "FAIL  wire_type self-test: good wire not written as FIXED: $message"
  incr failed
} elseif {[wire_first_type $good_net] ne "FIXED" || [wire_stream $wire] ne $streams} {
  puts "FAIL  wire_type self-test: good wire as FIXED reads [wire_first_type $good_net]"
  incr failed
} elseif {[catch {wire_type_set $good_net ROUTED} message] || [raw_ops $wire] ne $before} {
  puts "FAIL  wire_type self-test: good wire not back as it was: $message"
  incr failed
} else {
  puts "PASS  wire_type self-test: good wire FIXED and ROUTED again, [llength $before] raw ops equal"
}

# Bad wires
foreach {name net} [list short $short_net junction $junction_net] {
  set wire [wire_type_bad_$name $net $x $y]
  set before [raw_ops $wire]
  if {![catch {wire_type_set $net FIXED} message]} {
    puts "FAIL  wire_type self-test: wire with a $name path written as FIXED"
    incr failed
  } elseif {$name eq "short" && [raw_ops $wire] ne $before} {
    puts "FAIL  wire_type self-test: wire with a $name path changed before the error"
    incr failed
  } else {
    puts "PASS  wire_type self-test: wire with a $name path stopped: $message"
  }
}
exit [expr {$failed > 0}]
