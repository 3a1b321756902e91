name,figure,value
cs_antenna,bench_peak_end_ns,1.12007e+06
cs_antenna,bench_peak_start_ns,499950
cs_antenna,bench_search_load_pct,87.3
cs_antenna,cell_area_um2,566985
cs_antenna,core_area_um2,1.28573e+06
cs_antenna,die_area_um2,1.33473e+06
cs_antenna,excepted_endpoints,12432
cs_antenna,exceptions,9
cs_antenna,hold_slack_ns,0.081103
cs_antenna,max_delays_ns,7.2
cs_antenna,period_ns,7.233
cs_antenna,power_mw,32.1073
cs_antenna,setup_slack_ns,0.820978
cs_antenna,synth_cells,19083
cs_antenna,timed_endpoints,56933
cs_antenna,wire_length_um,1.12307e+06
cs_antenna14,bench_peak_end_ns,1.12007e+06
cs_antenna14,bench_peak_start_ns,499950
cs_antenna14,bench_search_load_pct,87.3
cs_antenna14,cell_area_um2,572712
cs_antenna14,core_area_um2,1.28573e+06
cs_antenna14,die_area_um2,1.33473e+06
cs_antenna14,excepted_endpoints,12444
cs_antenna14,exceptions,9
cs_antenna14,hold_slack_ns,0.067966
cs_antenna14,max_delays_ns,7.2
cs_antenna14,period_ns,7.233
cs_antenna14,power_mw,20.9729
cs_antenna14,setup_slack_ns,0.732165
cs_antenna14,synth_cells,19522
cs_antenna14,timed_endpoints,56990
cs_antenna14,wire_length_um,1.24505e+06
cs_antenna153,bench_peak_end_ns,1.15617e+06
cs_antenna153,bench_peak_start_ns,536130
cs_antenna153,bench_search_load_pct,78.57
cs_antenna153,cell_area_um2,571645
cs_antenna153,core_area_um2,1.28573e+06
cs_antenna153,die_area_um2,1.33473e+06
cs_antenna153,excepted_endpoints,12444
cs_antenna153,exceptions,9
cs_antenna153,hold_slack_ns,0.076003
cs_antenna153,max_delays_ns,7.2
cs_antenna153,period_ns,6.51
cs_antenna153,power_mw,21.5541
cs_antenna153,setup_slack_ns,0.257281
cs_antenna153,synth_cells,19459
cs_antenna153,timed_endpoints,56990
cs_antenna153,wire_length_um,1.22633e+06
livorno_cs,bench_peak_end_ns,1.12007e+06
livorno_cs,bench_peak_start_ns,499950
livorno_cs,bench_search_load_pct,87.3
livorno_cs,cell_area_um2,909642
livorno_cs,core_area_um2,1.95015e+06
livorno_cs,die_area_um2,8.10381e+06
livorno_cs,excepted_endpoints,16416
livorno_cs,exceptions,15
livorno_cs,hold_slack_ns,0.092404
livorno_cs,max_delays_ns,7.2
livorno_cs,period_ns,7.233
livorno_cs,power_mw,173.459
livorno_cs,setup_slack_ns,0.703398
livorno_cs,synth_cells,44844
livorno_cs,timed_endpoints,71207
livorno_cs,wire_length_um,4.10824e+06
livorno_cs14,bench_peak_end_ns,1.12007e+06
livorno_cs14,bench_peak_start_ns,499950
livorno_cs14,bench_search_load_pct,87.3
livorno_cs14,cell_area_um2,923455
livorno_cs14,core_area_um2,1.95015e+06
livorno_cs14,die_area_um2,8.10381e+06
livorno_cs14,excepted_endpoints,16418
livorno_cs14,exceptions,15
livorno_cs14,hold_slack_ns,0.070022
livorno_cs14,max_delays_ns,7.2
livorno_cs14,period_ns,7.233
livorno_cs14,power_mw,128.974
livorno_cs14,setup_slack_ns,0.694651
livorno_cs14,synth_cells,44823
livorno_cs14,timed_endpoints,71213
livorno_cs14,wire_length_um,4.20406e+06
livorno_cs153,bench_peak_end_ns,1.15617e+06
livorno_cs153,bench_peak_start_ns,536130
livorno_cs153,bench_search_load_pct,78.57
livorno_cs153,cell_area_um2,929336
livorno_cs153,core_area_um2,1.95015e+06
livorno_cs153,die_area_um2,8.10381e+06
livorno_cs153,excepted_endpoints,16216
livorno_cs153,exceptions,15
livorno_cs153,hold_slack_ns,0.091653
livorno_cs153,max_delays_ns,13.7
livorno_cs153,period_ns,6.51
livorno_cs153,power_mw,135.337
livorno_cs153,setup_slack_ns,0.281593
livorno_cs153,synth_cells,46000
livorno_cs153,timed_endpoints,70779
livorno_cs153,wire_length_um,4.10249e+06
livorno_cs_eco,bench_peak_end_ns,1.12007e+06
livorno_cs_eco,bench_peak_start_ns,499950
livorno_cs_eco,bench_search_load_pct,87.3
livorno_cs_eco,cell_area_um2,923455
livorno_cs_eco,core_area_um2,1.95015e+06
livorno_cs_eco,die_area_um2,8.10381e+06
livorno_cs_eco,excepted_endpoints,16416
livorno_cs_eco,exceptions,15
livorno_cs_eco,hold_slack_ns,0.069988
livorno_cs_eco,max_delays_ns,7.2
livorno_cs_eco,period_ns,7.233
livorno_cs_eco,power_mw,173.5
livorno_cs_eco,setup_slack_ns,0.694651
livorno_cs_eco,synth_cells,44683
livorno_cs_eco,timed_endpoints,71207
livorno_cs_eco,wire_length_um,4.20354e+06
livorno_cs_eco13,bench_peak_end_ns,1.12007e+06
livorno_cs_eco13,bench_peak_start_ns,499950
livorno_cs_eco13,bench_search_load_pct,87.3
livorno_cs_eco13,cell_area_um2,923455
livorno_cs_eco13,core_area_um2,1.95015e+06
livorno_cs_eco13,die_area_um2,8.10381e+06
livorno_cs_eco13,excepted_endpoints,16418
livorno_cs_eco13,exceptions,15
livorno_cs_eco13,hold_slack_ns,0.070022
livorno_cs_eco13,max_delays_ns,7.2
livorno_cs_eco13,period_ns,7.233
livorno_cs_eco13,power_mw,173.508
livorno_cs_eco13,setup_slack_ns,0.694651
livorno_cs_eco13,synth_cells,44823
livorno_cs_eco13,timed_endpoints,71213
livorno_cs_eco13,wire_length_um,4.20406e+06
