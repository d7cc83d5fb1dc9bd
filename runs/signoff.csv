name,figure,value
dpfe,bench_latency_cycles,7
dpfe,bench_photosites_per_cycle,2
dpfe,cell_area_um2,14294
dpfe,core_area_um2,52663.1
dpfe,die_area_um2,54074.4
dpfe,excepted_endpoints,536
dpfe,exceptions,20
dpfe,hold_slack_ns,0.00213
dpfe,latency_spread_cycles,0
dpfe,max_delays_ns,0.909
dpfe,period_ns,0.909
dpfe,power_mw,81.7806
dpfe,setup_slack_ns,0.013562
dpfe,synth_cells,95786
dpfe,timed_endpoints,65139
dpfe,wire_length_um,524277
dpfe_swap,bench_latency_cycles,7
dpfe_swap,bench_photosites_per_cycle,2
dpfe_swap,cell_area_um2,14321.1
dpfe_swap,core_area_um2,52663.1
dpfe_swap,die_area_um2,54074.4
dpfe_swap,excepted_endpoints,540
dpfe_swap,exceptions,20
dpfe_swap,hold_slack_ns,0.002183
dpfe_swap,latency_spread_cycles,0
dpfe_swap,max_delays_ns,0.909
dpfe_swap,period_ns,0.909
dpfe_swap,power_mw,81.8227
dpfe_swap,setup_slack_ns,0.013557
dpfe_swap,synth_cells,96055
dpfe_swap,timed_endpoints,65195
dpfe_swap,wire_length_um,530012
