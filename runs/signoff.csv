name,figure,value
wdb,bench_cycles,5312
wdb,bench_drain_gbytes_per_s,17.07
wdb,bench_ingress_gbytes_per_s,17.07
wdb,cell_area_um2,6973.34
wdb,core_area_um2,21952.3
wdb,die_area_um2,23288.8
wdb,excepted_endpoints,504
wdb,exceptions,16
wdb,hold_slack_ns,0.002683
wdb,max_delays_ns,10.9375
wdb,period_ns,0.9375
wdb,power_mw,86.1508
wdb,setup_slack_ns,0.006078
wdb,synth_cells,45449
wdb,timed_endpoints,42036
wdb,wire_length_um,502887
