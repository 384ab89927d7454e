#------------------------------------------------------------------------------
# bpu_shift.sdc  Scan shift mode, one test clock (ps, fF)
#------------------------------------------------------------------------------

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------
# The tester drives one 100 MHz clock into both clock ports, so the key-domain
# flops shift with the core flops and the lockup latch between them.
create_clock -name shift_clk -period 10000 [get_ports {clk key_clk}]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

#------------------------------------------------------------------------------
# Mode
#------------------------------------------------------------------------------
# Shift holds scan_en high, so every scan flop takes its scan input and every
# clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

#------------------------------------------------------------------------------
# Key crossing
#------------------------------------------------------------------------------
set key_port_registers [get_cells u_key_port/* -filter "ref_name =~ SDF* || ref_name =~ DLL*"]
set key_unit_registers [get_cells u_key_unit/* -filter "ref_name =~ SDF*"]

# The key port's registers run on key_clk and the key unit's on clk, and the
# two trees were never balanced to each other: the key tree arrives about
# 170 ps early (r08). Shift holds scan_en at 1, so each flop at the crossing
# takes its scan input and its D pin is not sampled, while the library's D
# hold arc has no scan-enable condition. Hold is therefore cut on the
# functional crossing's D pins, in shift alone. The scan shift simulation
# shifts random data through the key port's registers that drive these pins
# and asserts that every chain arrives intact. The scan link between the
# domains runs through the lockup latch and keeps its check.
set_false_path -hold -from $key_port_registers \
    -to [get_pins -of_objects $key_unit_registers -filter "lib_pin_name == D"]
# Acknowledge back into the key port, cut for hold for the same reason.
set_false_path -hold -from $key_unit_registers \
    -to [get_pins -of_objects $key_port_registers -filter "lib_pin_name == D"]

#------------------------------------------------------------------------------
# Boundary drive, load and transition
#------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_max_transition 120 [current_design]
set_max_transition -data_path  120 [all_clocks]
set_max_transition -clock_path  70 [all_clocks]

#------------------------------------------------------------------------------
# OCV and aging derates
#------------------------------------------------------------------------------
# Sign-off names the corner role in SIGNOFF_ROLE. Without one the aged
# slow-corner set applies, as in the functional mode.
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
# shift_clk interfaces
#------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set test_clock [at_mean_arrival shift_clk]

# Every port, scan and functional, at half the shift period
set data_inputs [all_inputs -no_clocks]
set_input_delay  {*}$test_clock -min 0    $data_inputs
set_input_delay  {*}$test_clock -max 5000 $data_inputs
set_output_delay {*}$test_clock -min 0    [all_outputs]
set_output_delay {*}$test_clock -max 5000 [all_outputs]
