name,figure,value
wdb,bench_cycles,5312
wdb,bench_drain_gbytes_per_s,17.07
wdb,bench_ingress_gbytes_per_s,17.07
wdb,cell_area_um2,6857.22
wdb,core_area_um2,21766.8
wdb,die_area_um2,23097.6
wdb,excepted_endpoints,504
wdb,exceptions,16
wdb,hold_slack_ns,0.003393
wdb,max_delays_ns,10.9375
wdb,period_ns,0.9375
wdb,power_mw,189.978
wdb,setup_slack_ns,0.017327
wdb,synth_cells,44729
wdb,timed_endpoints,41884
wdb,wire_length_um,496870
