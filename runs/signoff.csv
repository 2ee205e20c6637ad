name,figure,value
aci,bench_backoff_latency_cycles,5
aci,bench_narrow_samples_per_cycle,1
aci,bench_wide_samples_per_cycle,1
aci,cell_area_um2,17306.6
aci,core_area_um2,44000.1
aci,die_area_um2,44929.7
aci,excepted_endpoints,3434
aci,exceptions,40
aci,hold_slack_ns,0.001379
aci,max_delays_ns,1.8
aci,period_ns,0.833333
aci,power_mw,114.977
aci,setup_slack_ns,1.9e-05
aci,synth_cells,114541
aci,timed_endpoints,100938
aci,wire_length_um,625325
