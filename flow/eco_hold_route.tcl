#------------------------------------------------------------------------------
# eco_hold_route.tcl  Detailed route of the hold round, untouched wires kept
#------------------------------------------------------------------------------
# Reads 5_4_eco_hold_input.odb (eco_hold.tcl) and draws the nets that have
# no wire. With the other wires kept, the router can stop with DRT-1231 (a
# pin without an access point) on a pin of a net that the round did not
# touch: r17's probe stopped so on u_fetch_loop/g_thread[0].fetch_ok_q SE,
# 4 minutes into the first pass, with no new cell within 3 um of it.
# 'signoff help closing' (ECOs) gives the cure: remove that net's wires too
# and route again. The make rule runs this session again after such a stop,
# with the pin added to 5_4_eco_hold_pins.txt; here each listed pin's net
# loses its wire, and a pin listed again also the nets of the cells within
# 2 um a listing of its cell, so that its neighbours' wires are drawn anew.
# Exits with status 3 after DRT-1231, and with an error on anything else.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_hold_input.odb 3_place.sdc
source [file join [file dirname [info script]] clock_nets.tcl]

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set dbu [$block getDbUnitsPerMicron]

proc drop_wire {net} {
  if {$net == "NULL" || [$net isSpecial] || [$net getWire] == "NULL"} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}

set listed [dict create]
set pin_file $results/5_4_eco_hold_pins.txt
if {[file exists $pin_file]} {
  set handle [open $pin_file]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
      dict incr listed $line
    }
  }
  close $handle
}

set clock_names [clock_tree_nets $block {clk key_clk}]
set dropped 0
dict for {pin count} $listed {
  set iterm [$block findITerm $pin]
  if {$iterm == "NULL"} {
    error "eco_hold_route.tcl: listed pin $pin not found"
  }
  incr dropped [drop_wire [$iterm getNet]]
  if {$count < 2} {
    continue
  }
  # Listed again: the nets of the cells round it lose their wires too,
  # clock nets left as they are
  set halo [expr {round(2.0 * ($count - 1) * $dbu)}]
  set box [[$iterm getInst] getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    set b [$inst getBBox]
    if {[$b xMin] >= $x1 || [$b xMax] <= $x0 || [$b yMin] >= $y1 || [$b yMax] <= $y0} {
      continue
    }
    foreach other [$inst getITerms] {
      set net [$other getNet]
      if {$net != "NULL" && ![dict exists $clock_names [$net getName]]} {
        incr dropped [drop_wire $net]
      }
    }
  }
}
puts "eco_hold_route.tcl: [dict size $listed] pins listed after DRT-1231, $dropped more nets lose their wires"

if {[design_is_routed]} {
  puts "eco_hold_route.tcl: every net is routed, nothing to draw"
} else {
  set route_args [list -output_drc $reports/5_4_eco_hold_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  if {[catch {detailed_route {*}$route_args} message]} {
    puts "eco_hold_route.tcl: detailed route stopped: $message"
    if {[string match *DRT-1231* $message]} {
      exit 3
    }
    error "eco_hold_route.tcl: $message"
  }
  check_antennas -report_file $reports/5_4_eco_hold_antennas.log
  if {![design_is_routed]} {
    error "eco_hold_route.tcl: nets left unrouted"
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}
orfs_write_db $results/5_4_eco_hold.odb

# Written first, before the extractor reads the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_4_eco_hold_after.spef
read_spef $results/5_4_eco_hold_after.spef
source [file join [file dirname [info script]] timing_report.tcl]
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
report_corner_timing "routed, after the hold round" $reports/5_4_eco_hold_after.rpt
