name,figure,value
mdu,bench_disjoint_load_gbps,102.4
mdu,bench_fill_toggle_pct,50.01
mdu,bench_virus_drains_per_cycle,1
mdu,bench_virus_forwards_per_cycle,1
mdu,bench_virus_inserts_per_cycle,1
mdu,bench_virus_lookups_per_cycle,2.6
mdu,cell_area_um2,11471.7
mdu,core_area_um2,21852.5
mdu,die_area_um2,23304.1
mdu,die_aspect,1.20248
mdu,excepted_endpoints,3176
mdu,exceptions,18
mdu,hold_slack_ns,0.00243
mdu,max_delays_ns,1.25
mdu,period_ns,1.25
mdu,power_mw,33.523
mdu,setup_slack_ns,0.00319
mdu,synth_cells,65091
mdu,timed_endpoints,99648
mdu,wire_length_um,802391
