#------------------------------------------------------------------------------
# bench_fault_key_ack_gate.sed  key_ack from a gate of three flops
#------------------------------------------------------------------------------
/^      key_ack  <= /d
s/^  logic        ack_core;$/&\n  assign key_ack = rst_key \& req_sent \& ack_sync[1];/
