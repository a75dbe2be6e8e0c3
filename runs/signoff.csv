name,figure,value
grimma_tlu,bench_max_latency_cycles,8
grimma_tlu,bench_peak_glookups_per_s,25.6
grimma_tlu,cell_area_um2,9990.27
grimma_tlu,core_area_um2,28405.6
grimma_tlu,die_area_um2,28505.4
grimma_tlu,excepted_endpoints,346
grimma_tlu,exceptions,10
grimma_tlu,hold_slack_ns,0.006341
grimma_tlu,max_delays_ns,1.25
grimma_tlu,period_ns,1.25
grimma_tlu,power_mw,56.743
grimma_tlu,setup_slack_ns,0.027212
grimma_tlu,synth_cells,48293
grimma_tlu,timed_endpoints,35976
grimma_tlu,wire_length_um,1.08676e+06
