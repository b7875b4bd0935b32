name,figure,value
snipefly_tob,bench_cycles,9981
snipefly_tob,bench_events_per_kcycle,500
snipefly_tob,bench_print_to_release_cycles,10
snipefly_tob,bench_releases_per_kcycle,1000
snipefly_tob,cell_area_um2,11316.4
snipefly_tob,core_area_um2,52052.4
snipefly_tob,die_area_um2,54042.3
snipefly_tob,excepted_endpoints,340
snipefly_tob,exceptions,16
snipefly_tob,hold_slack_ns,0.010762
snipefly_tob,max_delays_ns,11.298
snipefly_tob,period_ns,1.298
snipefly_tob,power_mw,40.9504
snipefly_tob,setup_slack_ns,0.051404
snipefly_tob,synth_cells,57978
snipefly_tob,timed_endpoints,64990
snipefly_tob,wire_length_um,823218
snipefly_tob_800,bench_cycles,9995
snipefly_tob_800,bench_events_per_kcycle,500
snipefly_tob_800,bench_print_to_release_cycles,10
snipefly_tob_800,bench_releases_per_kcycle,1000
snipefly_tob_800,cell_area_um2,11316.4
snipefly_tob_800,core_area_um2,52052.4
snipefly_tob_800,die_area_um2,54042.3
snipefly_tob_800,excepted_endpoints,340
snipefly_tob_800,exceptions,16
snipefly_tob_800,hold_slack_ns,0.010762
snipefly_tob_800,max_delays_ns,11.25
snipefly_tob_800,period_ns,1.25
snipefly_tob_800,power_mw,41.5903
snipefly_tob_800,setup_slack_ns,0.017072
snipefly_tob_800,synth_cells,57978
snipefly_tob_800,timed_endpoints,64990
snipefly_tob_800,wire_length_um,823224
snipefly_tob_800b,bench_cycles,9995
snipefly_tob_800b,bench_events_per_kcycle,500
snipefly_tob_800b,bench_print_to_release_cycles,10
snipefly_tob_800b,bench_releases_per_kcycle,1000
snipefly_tob_800b,cell_area_um2,11375.8
snipefly_tob_800b,cells_touched,472
snipefly_tob_800b,core_area_um2,52052.4
snipefly_tob_800b,die_area_um2,54042.3
snipefly_tob_800b,excepted_endpoints,468
snipefly_tob_800b,exceptions,16
snipefly_tob_800b,hold_slack_ns,0.010762
snipefly_tob_800b,max_delays_ns,11.25
snipefly_tob_800b,period_ns,1.25
snipefly_tob_800b,power_mw,41.6512
snipefly_tob_800b,setup_slack_ns,0.014857
snipefly_tob_800b,synth_cells,60330
snipefly_tob_800b,timed_endpoints,65252
snipefly_tob_800b,wire_length_um,828233
snipefly_tob_850,bench_cycles,10010
snipefly_tob_850,bench_events_per_kcycle,500
snipefly_tob_850,bench_print_to_release_cycles,10
snipefly_tob_850,bench_releases_per_kcycle,1000
snipefly_tob_850,cell_area_um2,11317.5
snipefly_tob_850,core_area_um2,52052.4
snipefly_tob_850,die_area_um2,54042.3
snipefly_tob_850,excepted_endpoints,340
snipefly_tob_850,exceptions,16
snipefly_tob_850,hold_slack_ns,0.010725
snipefly_tob_850,max_delays_ns,11.176
snipefly_tob_850,period_ns,1.176
snipefly_tob_850,power_mw,42.8071
snipefly_tob_850,setup_slack_ns,0.016308
snipefly_tob_850,synth_cells,57978
snipefly_tob_850,timed_endpoints,64990
snipefly_tob_850,wire_length_um,823351
