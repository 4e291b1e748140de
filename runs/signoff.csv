name,figure,value
qrd_lane,bench_event_latency_ns,21.687
qrd_lane,bench_lane_gsps,2
qrd_lane,cell_area_um2,5545.23
qrd_lane,core_area_um2,8538.05
qrd_lane,die_area_um2,8967.28
qrd_lane,excepted_endpoints,2646
qrd_lane,exceptions,14
qrd_lane,hold_slack_ns,0.00888
qrd_lane,max_delays_ns,13
qrd_lane,period_ns,1
qrd_lane,power_mw,14.445
qrd_lane,setup_slack_ns,0.031421
qrd_lane,synth_cells,36968
qrd_lane,timed_endpoints,17260
qrd_lane,wire_length_um,162502
qrd_top,bench_event_latency_ns,21.687
qrd_top,bench_lane_gsps,2
qrd_top,cell_area_um2,2439.86
qrd_top,core_area_um2,73679.2
qrd_top,die_area_um2,74873.4
qrd_top,excepted_endpoints,1350
qrd_top,exceptions,10
qrd_top,hold_slack_ns,0.012706
qrd_top,max_delays_ns,13
qrd_top,period_ns,1
qrd_top,power_mw,91.6447
qrd_top,setup_slack_ns,0.017913
qrd_top,synth_cells,13090
qrd_top,timed_endpoints,12997
qrd_top,wire_length_um,377975
qrd_top_eco,bench_event_latency_ns,21.687
qrd_top_eco,bench_lane_gsps,2
qrd_top_eco,cell_area_um2,2374.43
qrd_top_eco,core_area_um2,83409.8
qrd_top_eco,die_area_um2,84690.5
qrd_top_eco,excepted_endpoints,1268
qrd_top_eco,exceptions,10
qrd_top_eco,hold_slack_ns,0.004785
qrd_top_eco,max_delays_ns,13
qrd_top_eco,period_ns,1
qrd_top_eco,power_mw,97.6335
qrd_top_eco,setup_slack_ns,0.021959
qrd_top_eco,synth_cells,12856
qrd_top_eco,timed_endpoints,12863
qrd_top_eco,wire_length_um,362281
