name,figure,value
qht_tile,bench_event_cycles,128
qht_tile,bench_traffic_end_ns,3163.7
qht_tile,bench_traffic_start_ns,13
qht_tile,cell_area_um2,6982.11
qht_tile,core_area_um2,10303.9
qht_tile,die_area_um2,10756.1
qht_tile,excepted_endpoints,1128
qht_tile,exceptions,5
qht_tile,hold_slack_ns,0.000457
qht_tile,multicycles,3
qht_tile,period_ns,0.7407
qht_tile,power_mw,12.2239
qht_tile,setup_slack_ns,0.002631
qht_tile,synth_cells,33973
qht_tile,timed_endpoints,60939
qht_tile,wire_length_um,274270
qht_top,bench_event_cycles,128
qht_top,bench_traffic_end_ns,3164.4
qht_top,bench_traffic_start_ns,13
qht_top,cell_area_um2,5315.05
qht_top,core_area_um2,118096
qht_top,die_area_um2,120976
qht_top,excepted_endpoints,5792
qht_top,exceptions,21
qht_top,hold_slack_ns,0.008067
qht_top,max_delays_ns,45.7407
qht_top,period_ns,0.7407
qht_top,power_mw,149.305
qht_top,setup_slack_ns,0.025919
qht_top,synth_cells,25570
qht_top,timed_endpoints,68850
qht_top,wire_length_um,423033
qht_top_eco1,bench_event_cycles,128
qht_top_eco1,bench_traffic_end_ns,3163.7
qht_top_eco1,bench_traffic_start_ns,13
qht_top_eco1,cell_area_um2,4380.68
qht_top_eco1,core_area_um2,118096
qht_top_eco1,die_area_um2,120976
qht_top_eco1,excepted_endpoints,5588
qht_top_eco1,exceptions,21
qht_top_eco1,hold_slack_ns,0.008351
qht_top_eco1,max_delays_ns,45.7407
qht_top_eco1,period_ns,0.7407
qht_top_eco1,power_mw,147.879
qht_top_eco1,setup_slack_ns,0.011701
qht_top_eco1,synth_cells,22569
qht_top_eco1,timed_endpoints,61130
qht_top_eco1,wire_length_um,383479
