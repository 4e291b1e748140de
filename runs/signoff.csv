name,figure,value
qrd_lane,bench_event_latency_ns,19.812
qrd_lane,bench_lane_gsps,2
qrd_lane,cell_area_um2,6517.55
qrd_lane,core_area_um2,10161.1
qrd_lane,die_area_um2,10628.8
qrd_lane,excepted_endpoints,2566
qrd_lane,exceptions,14
qrd_lane,hold_slack_ns,0.00922
qrd_lane,max_delays_ns,13
qrd_lane,period_ns,1
qrd_lane,power_mw,15.7953
qrd_lane,setup_slack_ns,0.014127
qrd_lane,synth_cells,46019
qrd_lane,timed_endpoints,19684
qrd_lane,wire_length_um,188550
