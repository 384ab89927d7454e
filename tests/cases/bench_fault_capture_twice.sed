#------------------------------------------------------------------------------
# bench_fault_capture_twice.sed  Capture repeated while an install is pending
#------------------------------------------------------------------------------
s/capture  = req_sync\[1\] && !ack_core && !install_pending;/capture  = req_sync[1] \&\& !ack_core;/
