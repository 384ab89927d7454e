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

#------------------------------------------------------------------------------
# Trunk rule
#------------------------------------------------------------------------------
# Double spacing on the trunk layers, at the layers' own width. The
# technology allows only the widths of each layer's WIDTHTABLE (M5 0.024 and
# then 0.12 um, M6 and M7 0.032 and then 0.16 um), so a wire of double width
# is illegal there: with it, the first detailed-route iteration of run r06
# left 7,113 rectangle-only violations on M5 among 37,335. The rule names
# the lower layers too, at their own width, for the via stacks at the pins.
if {[$block findNonDefaultRule clock_trunk] == "NULL"} {
  create_ndr -name clock_trunk \
    -width   {M1:M7 *1} \
    -spacing {M1:M4 *1 M5:M7 *2}
}
set ndr [$block findNonDefaultRule clock_trunk]

set trunk 0
set leaf 0
dict for {name entry} [clock_tree_nets $block {clk key_clk}] {
  if {[dict get $entry trunk]} {
    if {[llength [dict get $entry sinks]] > 0} {
      error "route_prepare.tcl: trunk net $name also feeds clock pins"
    }
    [dict get $entry net] setNonDefaultRule $ndr
    incr trunk
  } else {
    incr leaf
  }
}
puts "route_prepare.tcl: clock_trunk rule on $trunk trunk nets, $leaf leaf nets free"
