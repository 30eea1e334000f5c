name,figure,value
dmap,bench_cycles,16544
dmap,bench_sf1_peak_symbols_per_cycle,1
dmap,bench_sf1_symbols_per_cycle,1
dmap,bench_sf2_copies_per_cycle,2
dmap,bench_sf5_copies_per_cycle,2
dmap,cell_area_um2,17583.2
dmap,core_area_um2,71159.7
dmap,die_area_um2,71738.3
dmap,excepted_endpoints,5640
dmap,exceptions,20
dmap,hold_slack_ns,0.010436
dmap,max_delays_ns,1
dmap,period_ns,1
dmap,power_mw,136.963
dmap,setup_slack_ns,0.014732
dmap,sf1_output_share,1
dmap,synth_cells,108577
dmap,timed_endpoints,69496
dmap,wire_length_um,908890
dmap-eco,bench_cycles,16464
dmap-eco,bench_sf1_peak_symbols_per_cycle,1
dmap-eco,bench_sf1_symbols_per_cycle,1
dmap-eco,bench_sf5_copies_per_cycle,2
dmap-eco,cell_area_um2,17226.7
dmap-eco,core_area_um2,71159.7
dmap-eco,die_area_um2,71738.3
dmap-eco,excepted_endpoints,5640
dmap-eco,exceptions,20
dmap-eco,hold_slack_ns,0.008969
dmap-eco,max_delays_ns,1
dmap-eco,period_ns,1
dmap-eco,power_mw,134.886
dmap-eco,setup_slack_ns,0.014898
dmap-eco,sf1_output_share,1
dmap-eco,synth_cells,106570
dmap-eco,timed_endpoints,67152
dmap-eco,wire_length_um,905359
