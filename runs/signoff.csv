name,figure,value
mesolite_spr,bench_latency_cycles,9
mesolite_spr,bench_lookup_rate_pct,100
mesolite_spr,bench_walk_cycles,3374
mesolite_spr,cell_area_um2,12033.1
mesolite_spr,core_area_um2,62922.5
mesolite_spr,die_area_um2,64042.3
mesolite_spr,excepted_endpoints,0
mesolite_spr,exceptions,1
mesolite_spr,hold_slack_ns,0.010447
mesolite_spr,period_ns,0.889
mesolite_spr,power_mw,122.235
mesolite_spr,setup_slack_ns,0.01199
mesolite_spr,synth_cells,46905
mesolite_spr,timed_endpoints,81571
mesolite_spr,wire_length_um,1.54749e+06
mesolite_spr_walk_stall,bench_latency_cycles,9
mesolite_spr_walk_stall,bench_lookup_rate_pct,100
mesolite_spr_walk_stall,bench_walk_cycles,3374
mesolite_spr_walk_stall,cell_area_um2,12493.2
mesolite_spr_walk_stall,core_area_um2,62944.7
mesolite_spr_walk_stall,die_area_um2,64064.7
mesolite_spr_walk_stall,excepted_endpoints,0
mesolite_spr_walk_stall,exceptions,1
mesolite_spr_walk_stall,hold_slack_ns,0.0114
mesolite_spr_walk_stall,period_ns,0.889
mesolite_spr_walk_stall,power_mw,124.998
mesolite_spr_walk_stall,setup_slack_ns,0.001784
mesolite_spr_walk_stall,synth_cells,47345
mesolite_spr_walk_stall,timed_endpoints,81271
mesolite_spr_walk_stall,wire_length_um,1.53235e+06
