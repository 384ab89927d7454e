#------------------------------------------------------------------------------
# bench_fault_redirect_cancel.sed  Redirect cancels a redirect's request too
#------------------------------------------------------------------------------
s/requested\[t\] = request_valid\[t\] && !(request_fired\[t\] && redirect\[t\]);/requested[t] = request_valid[t] \&\& !redirect[t];/
