name,figure,value
cs_antenna,bench_peak_end_ns,1.12007e+06
cs_antenna,bench_peak_start_ns,499950
cs_antenna,bench_search_load_pct,87.3
cs_antenna,cell_area_um2,566341
cs_antenna,core_area_um2,1.39037e+06
cs_antenna,die_area_um2,1.44131e+06
cs_antenna,excepted_endpoints,12432
cs_antenna,exceptions,9
cs_antenna,hold_slack_ns,0.052322
cs_antenna,max_delays_ns,7.2
cs_antenna,period_ns,7.233
cs_antenna,power_mw,32.0684
cs_antenna,setup_slack_ns,0.763543
cs_antenna,synth_cells,19083
cs_antenna,timed_endpoints,56933
cs_antenna,wire_length_um,1.18523e+06
livorno_cs,bench_peak_end_ns,1.12007e+06
livorno_cs,bench_peak_start_ns,499950
livorno_cs,bench_search_load_pct,87.3
livorno_cs,cell_area_um2,945930
livorno_cs,core_area_um2,2.19248e+06
livorno_cs,die_area_um2,8.8059e+06
livorno_cs,excepted_endpoints,17066
livorno_cs,exceptions,15
livorno_cs,hold_slack_ns,0.005162
livorno_cs,max_delays_ns,7.2
livorno_cs,period_ns,7.233
livorno_cs,power_mw,176.142
livorno_cs,setup_slack_ns,0.693983
livorno_cs,synth_cells,46497
livorno_cs,timed_endpoints,74133
livorno_cs,wire_length_um,4.33617e+06
