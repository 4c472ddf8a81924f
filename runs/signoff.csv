name,figure,value
musanze_enc,bench_bins_per_lane_cycle,0.9506
musanze_enc,bench_cycles,65867
musanze_enc,bench_mpixel_per_s,573.4
musanze_enc,cell_area_um2,12632.5
musanze_enc,core_area_um2,40136.1
musanze_enc,die_area_um2,41885.7
musanze_enc,excepted_endpoints,9426
musanze_enc,exceptions,19
musanze_enc,hold_slack_ns,0.013272
musanze_enc,max_delays_ns,11.111
musanze_enc,period_ns,1.111
musanze_enc,power_mw,46.7603
musanze_enc,setup_slack_ns,0.044314
musanze_enc,synth_cells,68437
musanze_enc,timed_endpoints,97465
musanze_enc,wire_length_um,625225
