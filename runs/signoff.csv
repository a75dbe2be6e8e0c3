name,figure,value
grimma_tlu,bench_max_latency_cycles,8
grimma_tlu,bench_peak_glookups_per_s,25.6
grimma_tlu,cell_area_um2,9402.66
grimma_tlu,core_area_um2,28405.6
grimma_tlu,die_area_um2,28505.4
grimma_tlu,excepted_endpoints,338
grimma_tlu,exceptions,10
grimma_tlu,hold_slack_ns,0.000308
grimma_tlu,max_delays_ns,1.25
grimma_tlu,period_ns,1.25
grimma_tlu,power_mw,55.6454
grimma_tlu,setup_slack_ns,-0.022432
grimma_tlu,synth_cells,48297
grimma_tlu,timed_endpoints,34750
grimma_tlu,wire_length_um,1.11724e+06
