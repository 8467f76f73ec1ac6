name,figure,value
slc-l2,bench_interval_cycles,16
slc-l2,bench_lanes,2
slc-l2,bench_latency_cycles,21
slc-l2,cell_area_um2,1.38274e+06
slc-l2,core_area_um2,3.01699e+06
slc-l2,die_area_um2,3.09487e+06
slc-l2,excepted_endpoints,9716
slc-l2,exceptions,16
slc-l2,hold_slack_ns,0.052535
slc-l2,latency_over_interval_cycles,5
slc-l2,max_delays_ns,7.52
slc-l2,period_ns,7.52
slc-l2,power_mw,50.7097
slc-l2,set_interval_lane_cycles,32
slc-l2,setup_slack_ns,0.048808
slc-l2,synth_cells,81073
slc-l2,timed_endpoints,47567
slc-l2,wire_length_um,4.99426e+06
