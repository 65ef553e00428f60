name,figure,value
bpa_part,bench_cycles_per_sample,2
bpa_part,cell_area_um2,3519.57
bpa_part,core_area_um2,11448.7
bpa_part,die_area_um2,11508.9
bpa_part,excepted_endpoints,0
bpa_part,exceptions,2
bpa_part,hold_slack_ns,0.008713
bpa_part,period_ns,0.8889
bpa_part,power_mw,35.4813
bpa_part,setup_slack_ns,0.009796
bpa_part,synth_cells,25375
bpa_part,timed_endpoints,9968
bpa_part,wire_length_um,139848
bpa_top,bench_peak_end_ns,114389
bpa_top,bench_peak_start_ns,107079
bpa_top,bench_readout_cycles_per_bin,1.002
bpa_top,cell_area_um2,3282.03
bpa_top,core_area_um2,67239.6
bpa_top,die_area_um2,67259.4
bpa_top,excepted_endpoints,238
bpa_top,exceptions,20
bpa_top,hold_slack_ns,0.002662
bpa_top,max_delays_ns,32.1889
bpa_top,period_ns,0.8889
bpa_top,power_mw,165.645
bpa_top,setup_slack_ns,0.012255
bpa_top,synth_cells,19282
bpa_top,timed_endpoints,25230
bpa_top,wire_length_um,287159
