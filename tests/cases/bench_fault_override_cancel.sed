#------------------------------------------------------------------------------
# bench_fault_override_cancel.sed  Redirect in the ovr_ cycle keeps the request
#------------------------------------------------------------------------------
s/requested\[t\] = request_valid\[t\] && !(request_fired\[t\] && redirect\[t\]);/requested[t] = request_valid[t];/
