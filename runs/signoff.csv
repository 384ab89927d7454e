name,figure,value
bpu,bench_cycles,3000
bpu,bench_predictions,2453
bpu,bench_row_rewrites,392
bpu,bench_updates,1500
bpu,cell_area_um2,6961.08
bpu,core_area_um2,23096.6
bpu,die_area_um2,24466.9
bpu,excepted_endpoints,24417
bpu,exceptions,9
bpu,hold_slack_ns,-0.006886
bpu,max_delays_ns,1.25
bpu,multicycles,15
bpu,period_ns,1.25
bpu,power_mw,66.3376
bpu,prediction_slots_lost,-237
bpu,setup_slack_ns,0.013676
bpu,synth_cells,44419
bpu,timed_endpoints,32538
bpu,update_intake_shortfall,0
bpu,wire_length_um,427313
