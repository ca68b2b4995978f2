name,figure,value
wdb,bench_cycles,5312
wdb,bench_drain_gbytes_per_s,17.07
wdb,bench_ingress_gbytes_per_s,17.07
wdb,cell_area_um2,6913.24
wdb,core_area_um2,21828.5
wdb,die_area_um2,23161.3
wdb,excepted_endpoints,504
wdb,exceptions,16
wdb,hold_slack_ns,0.004872
wdb,max_delays_ns,10.9375
wdb,period_ns,0.9375
wdb,power_mw,86.0476
wdb,setup_slack_ns,0.015598
wdb,synth_cells,44949
wdb,timed_endpoints,42022
wdb,wire_length_um,499043
