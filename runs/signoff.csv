name,figure,value
aci,bench_backoff_latency_cycles,5
aci,bench_narrow_samples_per_cycle,1
aci,bench_wide_samples_per_cycle,1
aci,cell_area_um2,16944.6
aci,core_area_um2,43428.6
aci,die_area_um2,44352.1
aci,excepted_endpoints,3498
aci,exceptions,40
aci,hold_slack_ns,-0.176078
aci,max_delays_ns,1.8
aci,period_ns,0.833333
aci,power_mw,112.784
aci,setup_slack_ns,-0.005578
aci,synth_cells,111793
aci,timed_endpoints,98058
aci,wire_length_um,607748
