#------------------------------------------------------------------------------
# bench_fault_handshake_reset.sed  Core reset clears req_sync and ack_core
#------------------------------------------------------------------------------
s/^      install_pending <= 1'b0;$/&\n      req_sync        <= '0;\n      ack_core        <= 1'b0;/
