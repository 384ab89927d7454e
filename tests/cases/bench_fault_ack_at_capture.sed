#------------------------------------------------------------------------------
# bench_fault_ack_at_capture.sed  ack_core rises at the capture, not the install
#------------------------------------------------------------------------------
s/ack_core <= req_sync\[1\] && (ack_core || (rst_core && install_pending));/ack_core <= req_sync[1] \&\& (ack_core || (rst_core \&\& !install_pending));/
