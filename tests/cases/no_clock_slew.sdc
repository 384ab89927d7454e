#------------------------------------------------------------------------------
# no_clock_slew.sdc  Functional SDC without the clock transition limit
#------------------------------------------------------------------------------

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------
create_clock -name clk     -period 1250 [get_ports clk]
create_clock -name key_clk -period 2000 [get_ports key_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# The flow sets clock_tree_built and sources this file again once the tree
# exists, so the port budgets below move to the mean register arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

#------------------------------------------------------------------------------
# Mode
#------------------------------------------------------------------------------
# Shift paths are a mode of their own (bpu_shift.sdc), so scan_en is held low
set_case_analysis 0 [get_ports scan_en]

#------------------------------------------------------------------------------
# Boundary drive, load and transition
#------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_max_transition 120 [current_design]
set_max_transition -data_path  120 [all_clocks]

#------------------------------------------------------------------------------
# OCV and aging derates
#------------------------------------------------------------------------------
# Sign-off names the corner role in SIGNOFF_ROLE. ORFS times the slow and fast
# corners in one session and set_timing_derate takes no corner, so without a
# role the aged slow-corner set applies to both. That is pessimistic for hold
# at the fast corner and exact for setup at the slow one.
set corner_role slow
if {[info exists ::SIGNOFF_ROLE]} {
    set corner_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
}

# Ten-year aging adds 6% to late cell delays at the slow corner only
if {$corner_role eq "slow"} {
    set late_cell  1.113
    set late_macro 1.166
} else {
    set late_cell  1.05
    set late_macro 1.10
}

set_timing_derate -late  -cell_delay $late_cell
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -net_delay  1.05
set_timing_derate -early -net_delay  0.95

# The SRAM views are typical-only, so they take 10% each way before aging
set typical_only_macros [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late  -cell_delay $late_macro $typical_only_macros
set_timing_derate -early -cell_delay 0.90        $typical_only_macros

#------------------------------------------------------------------------------
# clk interfaces
#------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# North, fetch unit and fetch target queue
set north_inputs  [get_ports pred_ready]
set north_outputs [get_ports -filter "direction == output" {fetch_* pred_* ovr_*}]
set_input_delay  {*}$core_clock -min 0   $north_inputs
set_input_delay  {*}$core_clock -max 560 $north_inputs
set_output_delay {*}$core_clock -min 0   $north_outputs
set_output_delay {*}$core_clock -max 560 $north_outputs

# East, redirect
set redirect_inputs [get_ports redir_*]
set_input_delay {*}$core_clock -min 0   $redirect_inputs
set_input_delay {*}$core_clock -max 685 $redirect_inputs

# East, update channel
set update_inputs  [get_ports {upd_valid upd_data[*]}]
set update_outputs [get_ports upd_ready]
set_input_delay  {*}$core_clock -min 0   $update_inputs
set_input_delay  {*}$core_clock -max 625 $update_inputs
set_output_delay {*}$core_clock -min 0   $update_outputs
set_output_delay {*}$core_clock -max 625 $update_outputs

# South, core reset
set_input_delay {*}$core_clock -min 0   [get_ports rst_n]
set_input_delay {*}$core_clock -max 625 [get_ports rst_n]

# West, scan ports in functional mode
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports scan_out[*]]
set_input_delay  {*}$core_clock -min 0   $scan_inputs
set_input_delay  {*}$core_clock -max 625 $scan_inputs
set_output_delay {*}$core_clock -min 0   $scan_outputs
set_output_delay {*}$core_clock -max 625 $scan_outputs

#------------------------------------------------------------------------------
# key_clk interfaces
#------------------------------------------------------------------------------
set key_clock [at_mean_arrival key_clk]

# West, key port
set key_inputs  [get_ports {key_rst_n key_req key_tid key_data[*]}]
set key_outputs [get_ports key_ack]
set_input_delay  {*}$key_clock -min 0    $key_inputs
set_input_delay  {*}$key_clock -max 1000 $key_inputs
set_output_delay {*}$key_clock -min 0    $key_outputs
set_output_delay {*}$key_clock -max 1000 $key_outputs

#------------------------------------------------------------------------------
# Key handshake crossing
#------------------------------------------------------------------------------
# Request into clk passes a two-flop synchronizer and key_data is sampled only
# after it, so one core period bounds the skew between request and data.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks key_clk] -to [get_clocks clk]
# Acknowledge into key_clk passes a two-flop synchronizer, bounded alike.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks key_clk]
# Clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks key_clk] -to [get_clocks clk]
# Clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks key_clk]
