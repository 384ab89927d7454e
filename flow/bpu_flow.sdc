#------------------------------------------------------------------------------
# bpu_flow.sdc  Functional constraints with scan_en free, for the flow
#------------------------------------------------------------------------------
source [file join [file dirname [file normalize [info script]]] .. constraints bpu_func.sdc]

#------------------------------------------------------------------------------
# Scan paths
#------------------------------------------------------------------------------
# The flow frees scan_en again, so that one session times both scan mux inputs
# and hold repair covers the shift paths as well. Sign-off keeps it held low.
unset_case_analysis [get_ports scan_en]

# A scan input carries data only while scan_en is high, which is shift mode at
# 100 MHz (eight core periods, timed by bpu_shift.sdc), and scan_en itself
# changes only in test at that rate. The setup checks of the scan inputs and
# scan enables of flops and clock gates therefore move to the eighth edge, and
# their hold checks stay on the launch edge.
set scan_pins [get_pins -quiet -hierarchical {*/SI */SE}]
if {[llength $scan_pins] > 0} {
    set_multicycle_path -setup 8 -to $scan_pins
    set_multicycle_path -hold  7 -to $scan_pins
}
