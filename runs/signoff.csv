name,figure,value
wdb,bench_cycles,5312
wdb,bench_drain_gbytes_per_s,17.07
wdb,bench_ingress_gbytes_per_s,17.07
wdb,cell_area_um2,6861.64
wdb,core_area_um2,21766.8
wdb,die_area_um2,23097.6
wdb,excepted_endpoints,504
wdb,exceptions,16
wdb,hold_slack_ns,0.000329
wdb,max_delays_ns,10.9375
wdb,period_ns,0.9375
wdb,power_mw,189.958
wdb,setup_slack_ns,0.017081
wdb,synth_cells,44729
wdb,timed_endpoints,41890
wdb,wire_length_um,493927
