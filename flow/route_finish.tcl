#------------------------------------------------------------------------------
# route_finish.tcl  Repair and figures at global route
#------------------------------------------------------------------------------
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] hold_buffers.tcl]

set reports $::env(REPORTS_DIR)
write_db $::env(RESULTS_DIR)/5_1_grt_routed.odb
estimate_parasitics -global_routing
report_corner_timing "at global route, before repair" $reports/5_1_grt_timing_routed.rpt

#------------------------------------------------------------------------------
# Repair on global-route parasitics
#------------------------------------------------------------------------------
# Each pass ends with a legal placement and the moved nets routed again.
# Buffers that repair puts along a long wire can land over a macro, more
# than the default reach of 500 sites from a free site.
set legal_reach {2000 200}
repair_design_helper
global_route -start_incremental
detailed_placement -max_displacement $legal_reach
global_route -end_incremental -congestion_report_file $reports/congestion_post_repair_design.rpt

# Setup without the reconvergence credit, as after the tree, to keep each
# move short
estimate_parasitics -global_routing
sta::set_crpr_enabled 0
repair_timing_helper -setup
sta::set_crpr_enabled 1
if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
             -max_iterations $::env(HOLD_MAX_ITERATIONS)} message]} {
  puts "route_finish.tcl: hold repair stopped: $message"
}
hold_endpoint_buffers 0.0 4 grt_hold
global_route -start_incremental
detailed_placement -max_displacement $legal_reach
global_route -end_incremental -congestion_report_file $reports/congestion_post_repair_timing.rpt
global_connect

# The detailed router draws the trunk at each layer's own width
trunk_rule_to_layer_width [ord::get_db_block]

#------------------------------------------------------------------------------
# Figures
#------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_clock_tree "after global route" $reports/5_1_grt_clock_tree.rpt
report_corner_timing "after global route and repair" $reports/5_1_grt_timing.rpt
