name,figure,value
bpu,bench_cycles,3000
bpu,bench_predictions,2453
bpu,bench_row_rewrites,392
bpu,bench_updates,1500
bpu,cell_area_um2,6963.63
bpu,core_area_um2,23096.6
bpu,die_area_um2,24466.9
bpu,excepted_endpoints,205
bpu,exceptions,8
bpu,hold_slack_ns,0.010586
bpu,max_delays_ns,1.25
bpu,period_ns,1.25
bpu,power_mw,66.3391
bpu,prediction_slots_lost,-237
bpu,setup_slack_ns,0.01374
bpu,synth_cells,44419
bpu,timed_endpoints,26422
bpu,update_intake_shortfall,0
bpu,wire_length_um,427356
