name,figure,value
qht_tile,bench_event_cycles,128.11
qht_tile,bench_traffic_end_ns,2690.9
qht_tile,bench_traffic_start_ns,13
qht_tile,cell_area_um2,6949.24
qht_tile,core_area_um2,10303.9
qht_tile,die_area_um2,10756.1
qht_tile,excepted_endpoints,1128
qht_tile,exceptions,5
qht_tile,hold_slack_ns,0.00114
qht_tile,multicycles,3
qht_tile,period_ns,0.7407
qht_tile,power_mw,9.60747
qht_tile,setup_slack_ns,-0.001432
qht_tile,synth_cells,33973
qht_tile,timed_endpoints,60939
qht_tile,wire_length_um,274050
