name,figure,value
mdu,bench_disjoint_load_gbps,102.4
mdu,bench_fill_toggle_pct,49.99
mdu,bench_virus_drains_per_cycle,1
mdu,bench_virus_forwards_per_cycle,1
mdu,bench_virus_inserts_per_cycle,1
mdu,bench_virus_lookups_per_cycle,4
mdu,cell_area_um2,11727.7
mdu,core_area_um2,21852.5
mdu,die_area_um2,23304.1
mdu,die_aspect,1.20248
mdu,excepted_endpoints,3316
mdu,exceptions,18
mdu,hold_slack_ns,0.002812
mdu,max_delays_ns,1.25
mdu,period_ns,1.25
mdu,power_mw,35.7945
mdu,setup_slack_ns,0.003302
mdu,synth_cells,66511
mdu,timed_endpoints,100103
mdu,wire_length_um,835383
mdu_eco,bench_disjoint_load_gbps,102.4
mdu_eco,bench_fill_toggle_pct,49.99
mdu_eco,bench_virus_drains_per_cycle,1
mdu_eco,bench_virus_forwards_per_cycle,1
mdu_eco,bench_virus_inserts_per_cycle,1
mdu_eco,bench_virus_lookups_per_cycle,4
mdu_eco,cell_area_um2,11539.3
mdu_eco,core_area_um2,21852.5
mdu_eco,die_area_um2,23304.1
mdu_eco,die_aspect,1.20248
mdu_eco,excepted_endpoints,3252
mdu_eco,exceptions,18
mdu_eco,hold_slack_ns,0.002434
mdu_eco,max_delays_ns,1.25
mdu_eco,period_ns,1.25
mdu_eco,power_mw,35.3051
mdu_eco,setup_slack_ns,0.00341
mdu_eco,synth_cells,65890
mdu_eco,timed_endpoints,99879
mdu_eco,wire_length_um,804760
