name,figure,value
sapote_nfe,bench_dataout_words_per_kcycle,1000
sapote_nfe,bench_idle_end_ns,58243
sapote_nfe,bench_idle_start_ns,17750
sapote_nfe,bench_status_latency_cycles,4
sapote_nfe,cell_area_um2,1.46975e+06
sapote_nfe,core_area_um2,6.53536e+06
sapote_nfe,die_area_um2,6.64945e+06
sapote_nfe,excepted_endpoints,22085
sapote_nfe,exceptions,22
sapote_nfe,hold_slack_ns,0.058019
sapote_nfe,max_delays_ns,10
sapote_nfe,period_ns,12.5
sapote_nfe,power_mw,142.069
sapote_nfe,setup_slack_ns,0.092898
sapote_nfe,synth_cells,111674
sapote_nfe,timed_endpoints,120937
sapote_nfe,wire_length_um,7.41387e+06
