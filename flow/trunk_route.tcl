#------------------------------------------------------------------------------
# trunk_route.tcl  Clock-trunk nets drawn again ahead of the nets in their way
#------------------------------------------------------------------------------
# Reads 5_4_eco_hold.odb and the list of scripts/trunk_reroute_nets.py
# (5_5_trunk_nets.txt): trunk nets with wire below M5 beyond pin access, the
# trunk nets next to them, and the nets with M5 or M6 wire in their way.
# Every listed net loses its wire and keeps its global-route guide. The
# blockers' pins are disconnected for the first detailed route, so that the
# router draws the trunk nets alone, with the other wires kept; then they
# are connected again and the second detailed route draws the blockers
# round the new trunk wires, which it may not move (FIXED).
#
# The two passes and a mend run in five OpenROAD sessions, each a run of
# this script: TRUNK_PASS=trunks reads 5_4_eco_hold.odb, draws the trunk
# nets, connects the blockers again with their guides and writes
# 5_5_trunk_drawn.odb; TRUNK_PASS=blockers reads that database, holds the
# trunk wires FIXED, draws the blockers and writes 5_5_trunk_blocked.odb;
# TRUNK_PASS=check runs the router's design-rule check over the whole die
# on that database; TRUNK_PASS=mend reads it again, draws again every net
# that a marker of the check names beside a trunk net, with the trunk wires
# held FIXED as before, and writes 5_5_trunk.odb; TRUNK_PASS=recheck runs
# the check on that, for the log. The router keeps FIXED wires that it
# reads from the database of a new session; with both passes in one
# session it wrote every trunk wire again, some with new shapes.
#
# Why the mend: in r42 the second pass ended with 0 violations by the
# router's own count, yet its stand-alone check (drt::check_drc), run in a
# session of its own, found an M4 corner-spacing marker between the trunk
# net clknet_0_clk_regs and the blocker u_update/net17019, and so did
# sign-off. A detailed route of r42's database with every wire ROUTED did
# not report that marker either. Drawn again with the trunk wires FIXED, in
# a session of its own, the net left no marker there (probe p43, on r42's
# database, checked in a session of its own).
#
# Exits with status 3 after DRT-1231, as eco_hold_route.tcl does, and with
# an error on anything else.
if {![info exists ::env(TRUNK_PASS)] || $::env(TRUNK_PASS) ni {trunks blockers check mend recheck}} {
  error "trunk_route.tcl: TRUNK_PASS must be trunks, blockers, check, mend or recheck"
}
set pass $::env(TRUNK_PASS)
source $::env(SCRIPTS_DIR)/load.tcl
switch -- $pass {
  trunks   { load_design 5_4_eco_hold.odb 3_place.sdc }
  blockers { load_design 5_5_trunk_drawn.odb 3_place.sdc }
  check    { load_design 5_5_trunk_blocked.odb 3_place.sdc }
  mend     { load_design 5_5_trunk_blocked.odb 3_place.sdc }
  recheck  { load_design 5_5_trunk.odb 3_place.sdc }
}
source [file join [file dirname [info script]] clock_nets.tcl]

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set list_file $results/5_5_trunk_nets.txt
if {![file exists $list_file]} {
  error "trunk_route.tcl: no net list $list_file"
}
set trunk_nets {}
set blocker_nets {}
set handle [open $list_file]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  # Net names keep their escapes, so the line is split at its first space
  # and not read as a Tcl list
  set gap [string first " " $line]
  if {$gap < 1} {
    error "trunk_route.tcl: unparsed line '$line' in $list_file"
  }
  set kind [string range $line 0 [expr {$gap - 1}]]
  set name [string trim [string range $line $gap end]]
  if {$kind eq "pin"} {
    # A pin named by DRT-1231 in an earlier attempt: its net is drawn again
    # with the blockers, unless it is listed as a trunk net
    set iterm [$block findITerm $name]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
      error "trunk_route.tcl: listed pin $name not found or not connected"
    }
    set net [$iterm getNet]
    if {[lsearch -exact $trunk_nets $net] < 0 && [lsearch -exact $blocker_nets $net] < 0} {
      lappend blocker_nets $net
    }
    continue
  }
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "trunk_route.tcl: listed net $name not found"
  }
  switch -- $kind {
    trunk   { lappend trunk_nets $net }
    blocker { lappend blocker_nets $net }
    default { error "trunk_route.tcl: unknown kind '$kind' in $list_file" }
  }
}
close $handle
puts "trunk_route.tcl: [llength $trunk_nets] trunk nets and [llength $blocker_nets] blockers listed"

proc drop_wire {net} {
  if {[$net isSpecial] || [$net getWire] == "NULL"} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}

set route_args [list -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

proc route_pass {name route_args} {
  if {[catch {detailed_route {*}$route_args -output_drc $::env(REPORTS_DIR)/5_5_trunk_${name}_drc.rpt} message]} {
    puts "trunk_route.tcl: detailed route ($name) stopped: $message"
    if {[string match *DRT-1231* $message]} {
      exit 3
    }
    error "trunk_route.tcl: $message"
  }
}

# Every trunk wire marked FIXED, so that the next detailed route neither
# rips it up nor redraws it; gives the held nets with their wires as drawn
source [file join [file dirname [info script]] wire_type.tcl]
proc trunk_hold {block} {
  set trunk_ndr [$block findNonDefaultRule clock_trunk]
  set held {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] == $trunk_ndr && [wire_type_set $net FIXED]} {
      lappend held [list $net [wire_stream [$net getWire]]]
    }
  }
  puts "trunk_route.tcl: [llength $held] trunk wires held as FIXED"
  return $held
}

# The held trunk wires marked ROUTED again. In run r38 the router still
# wrote one trunk wire again as ROUTED (delaynet_43_clk), and the stage
# stopped there. Each trunk wire that it wrote again is listed, with
# whether its shapes changed, and the clock-layer check judges the result.
proc trunk_release {held what} {
  set rewritten 0
  set moved 0
  foreach record $held {
    lassign $record net drawn
    if {[wire_first_type $net] eq "FIXED"} {
      wire_type_set $net ROUTED
      continue
    }
    incr rewritten
    if {[$net getWire] == "NULL"} {
      incr moved
      puts "trunk_route.tcl: trunk wire of [$net getName] written again by $what, without a wire"
      continue
    }
    set same [expr {[wire_stream [$net getWire]] eq $drawn}]
    if {!$same} {
      incr moved
    }
    puts "trunk_route.tcl: trunk wire of [$net getName] written again by $what,\
          [expr {$same ? {shapes as drawn} : {shapes changed}}]"
    wire_type_set $net ROUTED
  }
  puts "trunk_route.tcl: $rewritten trunk wires written again by $what, $moved of them changed"
}

# The router's design-rule check over the whole die; gives the number of
# markers and writes them to the report
proc trunk_check {block report} {
  set category [file rootname [file tail $report]]
  drt::check_drc -output_file $report -marker_name $category
  set found [$block findMarkerCategory $category]
  if {$found == "NULL"} {
    error "trunk_route.tcl: the check wrote no marker category $category"
  }
  return [$found getMarkerCount]
}

# The nets that a marker of a check report shares with a trunk net
# ("srcs: net:NAME net:NAME ..."), other than trunk nets and supplies.
# Only such markers come from drawing beside a FIXED trunk wire; the others
# are the router's own business, and the whole-die check also reports
# markers on the borders of its own work regions there, which a check of a
# shifted region does not repeat. A marker on a trunk net that names no
# other net is listed and left for sign-off.
proc trunk_marker_nets {block report} {
  set trunk_ndr [$block findNonDefaultRule clock_trunk]
  set nets {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {![string match "srcs:*" $line]} {
      continue
    }
    set trunk 0
    set others {}
    foreach source [lrange [split $line " "] 1 end] {
      if {![string match "net:*" $source]} {
        continue
      }
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net == "NULL"} {
        error "trunk_route.tcl: net $name of the check's report not found"
      }
      if {[$net getNonDefaultRule] == $trunk_ndr} {
        set trunk 1
      } elseif {![$net isSpecial]} {
        lappend others $net
      }
    }
    if {!$trunk} {
      continue
    }
    if {[llength $others] == 0} {
      puts "trunk_route.tcl: marker on a trunk wire with no other net to draw again: $line"
    }
    foreach net $others {
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  close $handle
  return $nets
}

if {[llength $trunk_nets] == 0} {
  puts "trunk_route.tcl: no trunk wire below M5 beyond pin access, nothing to draw"
} elseif {$pass eq "trunks"} {
  set dropped 0
  foreach net [concat $trunk_nets $blocker_nets] {
    incr dropped [drop_wire $net]
  }
  # Guides below M5 that the incremental global routes gave the trunk nets
  # are lifted to M5 and M6 (trunk_guides.tcl)
  source [file join [file dirname [info script]] trunk_guides.tcl]
  set lifted [trunk_guides_up $block $trunk_nets]
  puts [format "trunk_route.tcl: %.1f um of trunk guides below M5 lifted" $lifted]
  # The blockers are taken out of the first pass by disconnecting their
  # pins, which the router then reads as pins of no net, and by keeping
  # their guides aside. Marked special instead, they stopped the router
  # with DRT-0218 with their guides in place, and without them it crashed
  # while writing the pins' access points back.
  set saved_guides [dict create]
  set saved_pins [dict create]
  foreach net $blocker_nets {
    set kept {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend kept [list [$guide getLayer] [$guide getViaLayer] \
                      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
    dict set saved_guides [$net getName] $kept
    # The router does not read a port without a net (a crash in
    # processBTermsAboveTopLayer), so the list holds no net with a port
    if {[llength [$net getBTerms]] > 0} {
      error "trunk_route.tcl: blocker [$net getName] has a port"
    }
    set iterms [$net getITerms]
    dict set saved_pins [$net getName] $iterms
    foreach iterm $iterms {
      $iterm disconnect
    }
  }
  puts "trunk_route.tcl: $dropped wires removed; first pass draws the trunk nets"
  route_pass trunk $route_args
  foreach net $trunk_nets {
    if {[$net getWire] == "NULL"} {
      error "trunk_route.tcl: trunk net [$net getName] left unrouted by the first pass"
    }
  }
  set restored 0
  foreach net $blocker_nets {
    foreach iterm [dict get $saved_pins [$net getName]] {
      $iterm connect $net
    }
    # dbGuide_create puts each guide ahead of the others: the kept list is
    # read backwards so that the order stays as it was
    foreach kept [lreverse [dict get $saved_guides [$net getName]]] {
      lassign $kept layer via_layer corners congested jumper term
      set rect [odb::Rect]
      $rect init {*}$corners
      set guide [odb::dbGuide_create $net $layer $via_layer $rect $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
      incr restored
    }
  }
  puts "trunk_route.tcl: $restored guides of the blockers put back"
} elseif {$pass eq "blockers"} {
  # The router rips up and redraws any net in a region with a violation, so
  # the second pass moved the trunk wires of the first: on r29's hold-round
  # database the first pass drew 50.43 um and 287 vias of trunk wire below
  # M5 beyond pin access (run r36, a repeat of r33's first pass, measured
  # with the blockers connected again), and the second left 56.06 um and
  # 304 vias (r33). The router neither rips up nor redraws a net whose wire
  # is FIXED, so every trunk wire is marked FIXED for the second pass and
  # ROUTED again after it (wire_type.tcl). Run in a session of its own on
  # r36's database, the second pass left every trunk wire as drawn (run
  # r37); with both passes in one session it wrote all 578 trunk wires
  # again, 19 with new shapes, and the figure stayed r33's (run r39), so the
  # second pass runs in a session of its own.
  set held [trunk_hold $block]
  puts "trunk_route.tcl: second pass draws the [llength $blocker_nets] blockers"
  route_pass blockers $route_args
  trunk_release $held "the second pass"
}
if {$pass eq "trunks"} {
  orfs_write_db $results/5_5_trunk_drawn.odb
  exit 0
}
if {$pass eq "blockers"} {
  if {![design_is_routed]} {
    error "trunk_route.tcl: nets left unrouted"
  }
  orfs_write_db $results/5_5_trunk_blocked.odb
  exit 0
}

# The check runs in a session of its own, on the database as written, with
# every trunk wire ROUTED: in a session whose router holds them FIXED it
# does not see the marker either (r43's second pass), and a check run
# before the mend's route loads the router's design with them ROUTED, so
# that the route then redraws them (probe p43)
if {$pass in {check recheck}} {
  set report $reports/5_5_trunk_check_[expr {$pass eq "check" ? "blockers" : "mend"}].rpt
  set markers [trunk_check $block $report]
  set nets [trunk_marker_nets $block $report]
  puts "trunk_route.tcl: the check finds $markers markers, [llength $nets] nets beside trunk wires in them"
  exit 0
}

# Mend: every net that a marker of the check names beside a trunk net
# drawn again, with the trunk wires held FIXED as in the second pass
set mend_nets [trunk_marker_nets $block $reports/5_5_trunk_check_blockers.rpt]
puts "trunk_route.tcl: [llength $mend_nets] nets beside trunk wires in the check's markers drawn again"
if {[llength $mend_nets] > 0} {
  foreach net $mend_nets {
    puts "trunk_route.tcl: drawn again: [$net getName]"
    drop_wire $net
  }
  set held [trunk_hold $block]
  route_pass mend $route_args
  trunk_release $held "the mend"
}
if {![design_is_routed]} {
  error "trunk_route.tcl: nets left unrouted"
}
check_antennas -report_file $reports/5_5_trunk_antennas.log
orfs_write_db $results/5_5_trunk.odb

# Written first, before the extractor reads the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_5_trunk_after.spef
read_spef $results/5_5_trunk_after.spef
source [file join [file dirname [info script]] timing_report.tcl]
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
report_corner_timing "routed, after the trunk reroute" $reports/5_5_trunk_after.rpt
