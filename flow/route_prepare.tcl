#------------------------------------------------------------------------------
# route_prepare.tcl  Routing layers, capacity and the clock trunk rule
#------------------------------------------------------------------------------
source [file join [file dirname [info script]] clock_nets.tcl]

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Layers
#------------------------------------------------------------------------------
# M8 and M9 carry power only. Clock nets without a register clock pin, the
# trunk, keep to M5 to M7 apart from the via stacks at their pins.
set_routing_layers -signal M2-M7 -clock M5-M7

# Capacity kept back on each layer, for pin access on the lower ones
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The global router takes off the M6 tracks that lie inside a power strap
# but not those within a wire's half width and spacing of it, so it counted
# two to four tracks free in the gcell rows of each VDD and VSS strap pair,
# where one fits at the normal spacing and none at the trunk rule's double
# spacing. In r11 it sent trunk runs along those rows, and the detailed
# router drew them on M4 under the straps: 64 of the 114 um of horizontal
# trunk wire below M5 beyond pin access lay within 0.15 um of a strap pair.
# Each strap, widened by 0.08 um on each side, keeps one track in eight.
set strap_margin 0.08
set ::trunk_strap_margin $strap_margin
set m6 [[ord::get_db_tech] findLayer M6]
set dbu [$block getDbUnitsPerMicron]
set strap_regions 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] != $m6} {
        continue
      }
      set_global_routing_region_adjustment \
        [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu - $strap_margin}] \
              [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu + $strap_margin}]] \
        -layer M6 -adjustment 0.875
      incr strap_regions
    }
  }
}
puts "route_prepare.tcl: M6 capacity kept back over $strap_regions power straps"

#------------------------------------------------------------------------------
# Trunk rule
#------------------------------------------------------------------------------
# The global router reserves two tracks for each trunk wire on M5 to M7, as
# for a wire of double width and spacing. The technology allows only the
# widths of each layer's WIDTHTABLE (M5 0.024 and then 0.12 um, M6 and M7
# 0.032 and then 0.16 um), so the detailed router draws the trunk at the
# layer's own width with double spacing: route_finish.tcl narrows the rule
# after the global route (trunk_rule_to_layer_width). With the double width
# drawn, the first detailed-route iteration of run r06 left 7,113
# rectangle-only violations on M5 among 37,335. With the narrow rule already
# in the global route, trunk nets took long detours round the overflow at
# the choice rows (a trunk net of 76.6 fF, 203 ps to the next buffer) and
# setup fell from -26.3 to -104.3 ps. The rule names the lower layers too,
# at their own width, for the via stacks at the pins.
if {[$block findNonDefaultRule clock_trunk] == "NULL"} {
  create_ndr -name clock_trunk \
    -width   {M1:M4 *1 M5:M7 *2} \
    -spacing {M1:M4 *1 M5:M7 *2}
}

# The trunk rule at each layer's own width, spacing kept
proc trunk_rule_to_layer_width {block} {
  set ndr [$block findNonDefaultRule clock_trunk]
  if {$ndr == "NULL"} {
    error "route_prepare.tcl: no clock_trunk rule"
  }
  set tech [[$block getDb] getTech]
  set narrowed 0
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set rule [$ndr getLayerRule $layer]
    if {$rule != "NULL" && [$rule getWidth] != [$layer getWidth]} {
      $rule setWidth [$layer getWidth]
      incr narrowed
    }
  }
  puts "route_prepare.tcl: clock_trunk rule at the layers' own width on $narrowed layers"
}
set ndr [$block findNonDefaultRule clock_trunk]

# A net that feeds both clock pins and a buffer is routed as a leaf. The
# tree stage leaves none, but a repeater for half the loads of a leaf at
# global route made one in r13 (clknet_1_1__leaf_u_base/g_choice[20].row_clk).
set trunk 0
set leaf 0
set mixed {}
dict for {name entry} [clock_tree_nets $block {clk key_clk}] {
  if {[dict get $entry trunk] && [llength [dict get $entry sinks]] > 0} {
    lappend mixed $name
    incr leaf
  } elseif {[dict get $entry trunk]} {
    [dict get $entry net] setNonDefaultRule $ndr
    incr trunk
  } else {
    incr leaf
  }
}
puts "route_prepare.tcl: clock_trunk rule on $trunk trunk nets, $leaf leaf nets free"
foreach name $mixed {
  puts "route_prepare.tcl: $name feeds clock pins and a buffer, routed as a leaf"
}

#------------------------------------------------------------------------------
# Trunk cells out of the strap rows (global route stage only)
#------------------------------------------------------------------------------
if {![info exists ::trunk_cells_stay]} {
  source [file join [file dirname [info script]] trunk_rows.tcl]
  trunk_cells_off_strap_rows $block $strap_margin
}
