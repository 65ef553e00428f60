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
bpa_top,bench_readout_cycles_per_bin,0.8147
bpa_top,cell_area_um2,3236.85
bpa_top,core_area_um2,67239.6
bpa_top,die_area_um2,67259.4
bpa_top,excepted_endpoints,248
bpa_top,exceptions,20
bpa_top,hold_slack_ns,0.004087
bpa_top,max_delays_ns,32.1811
bpa_top,period_ns,0.8889
bpa_top,power_mw,161.331
bpa_top,setup_slack_ns,0.013506
bpa_top,synth_cells,19017
bpa_top,timed_endpoints,25233
bpa_top,wire_length_um,289500
bpa_top_eco1,bench_readout_cycles_per_bin,0.8147
bpa_top_eco1,cell_area_um2,3249.63
bpa_top_eco1,cells_changed,285
bpa_top_eco1,core_area_um2,67239.6
bpa_top_eco1,die_area_um2,67259.4
bpa_top_eco1,excepted_endpoints,248
bpa_top_eco1,exceptions,20
bpa_top_eco1,hold_slack_ns,0.003493
bpa_top_eco1,max_delays_ns,32.1813
bpa_top_eco1,period_ns,0.8889
bpa_top_eco1,power_mw,161.336
bpa_top_eco1,setup_slack_ns,0.011514
bpa_top_eco1,synth_cells,19082
bpa_top_eco1,timed_endpoints,25233
bpa_top_eco1,wire_length_um,292658
