name,figure,value
snipefly_tob,bench_cycles,9981
snipefly_tob,bench_events_per_kcycle,500
snipefly_tob,bench_print_to_release_cycles,10
snipefly_tob,bench_releases_per_kcycle,1000
snipefly_tob,cell_area_um2,11477.2
snipefly_tob,core_area_um2,52052.4
snipefly_tob,die_area_um2,54042.3
snipefly_tob,excepted_endpoints,340
snipefly_tob,exceptions,16
snipefly_tob,hold_slack_ns,0.009196
snipefly_tob,max_delays_ns,11.298
snipefly_tob,period_ns,1.298
snipefly_tob,power_mw,40.9002
snipefly_tob,setup_slack_ns,0.041255
snipefly_tob,synth_cells,58373
snipefly_tob,timed_endpoints,64990
snipefly_tob,wire_length_um,833027
snipefly_tob_800,bench_cycles,9995
snipefly_tob_800,bench_events_per_kcycle,500
snipefly_tob_800,bench_print_to_release_cycles,10
snipefly_tob_800,bench_releases_per_kcycle,1000
snipefly_tob_800,cell_area_um2,11477.4
snipefly_tob_800,core_area_um2,52052.4
snipefly_tob_800,die_area_um2,54042.3
snipefly_tob_800,excepted_endpoints,340
snipefly_tob_800,exceptions,16
snipefly_tob_800,hold_slack_ns,0.009274
snipefly_tob_800,max_delays_ns,11.25
snipefly_tob_800,period_ns,1.25
snipefly_tob_800,power_mw,41.5379
snipefly_tob_800,setup_slack_ns,0.012633
snipefly_tob_800,synth_cells,58373
snipefly_tob_800,timed_endpoints,64990
snipefly_tob_800,wire_length_um,833040
snipefly_tob_800b,bench_cycles,9995
snipefly_tob_800b,bench_events_per_kcycle,500
snipefly_tob_800b,bench_print_to_release_cycles,10
snipefly_tob_800b,bench_releases_per_kcycle,1000
snipefly_tob_800b,cell_area_um2,11542.4
snipefly_tob_800b,cells_touched,501
snipefly_tob_800b,core_area_um2,52052.4
snipefly_tob_800b,die_area_um2,54042.3
snipefly_tob_800b,excepted_endpoints,468
snipefly_tob_800b,exceptions,16
snipefly_tob_800b,hold_slack_ns,0.01047
snipefly_tob_800b,max_delays_ns,11.25
snipefly_tob_800b,period_ns,1.25
snipefly_tob_800b,power_mw,41.6053
snipefly_tob_800b,setup_slack_ns,0.007398
snipefly_tob_800b,synth_cells,58381
snipefly_tob_800b,timed_endpoints,65252
snipefly_tob_800b,wire_length_um,843149
snipefly_tob_800c,bench_cycles,10075
snipefly_tob_800c,bench_events_per_kcycle,500
snipefly_tob_800c,bench_print_to_release_cycles,10
snipefly_tob_800c,bench_releases_per_kcycle,1000
snipefly_tob_800c,cell_area_um2,11542.4
snipefly_tob_800c,cells_touched,0
snipefly_tob_800c,core_area_um2,52052.4
snipefly_tob_800c,die_area_um2,54042.3
snipefly_tob_800c,excepted_endpoints,468
snipefly_tob_800c,exceptions,16
snipefly_tob_800c,hold_slack_ns,0.01047
snipefly_tob_800c,max_delays_ns,11.25
snipefly_tob_800c,period_ns,1.25
snipefly_tob_800c,power_mw,41.5286
snipefly_tob_800c,setup_slack_ns,0.007398
snipefly_tob_800c,synth_cells,58382
snipefly_tob_800c,timed_endpoints,65252
snipefly_tob_800c,wire_length_um,843264
snipefly_tob_850,bench_cycles,10010
snipefly_tob_850,bench_events_per_kcycle,500
snipefly_tob_850,bench_print_to_release_cycles,10
snipefly_tob_850,bench_releases_per_kcycle,1000
snipefly_tob_850,cell_area_um2,11632.6
snipefly_tob_850,core_area_um2,52052.4
snipefly_tob_850,die_area_um2,54042.3
snipefly_tob_850,excepted_endpoints,340
snipefly_tob_850,exceptions,16
snipefly_tob_850,hold_slack_ns,0.00928
snipefly_tob_850,max_delays_ns,11.176
snipefly_tob_850,period_ns,1.176
snipefly_tob_850,power_mw,42.9348
snipefly_tob_850,setup_slack_ns,0.032221
snipefly_tob_850,synth_cells,58373
snipefly_tob_850,timed_endpoints,64990
snipefly_tob_850,wire_length_um,839152
snipefly_tob_l16,bench_cycles,9981
snipefly_tob_l16,bench_events_per_kcycle,500
snipefly_tob_l16,bench_print_to_release_cycles,10
snipefly_tob_l16,bench_releases_per_kcycle,1000
snipefly_tob_l16,cell_area_um2,13080.9
snipefly_tob_l16,core_area_um2,60501.2
snipefly_tob_l16,die_area_um2,62645.1
snipefly_tob_l16,excepted_endpoints,340
snipefly_tob_l16,exceptions,16
snipefly_tob_l16,hold_slack_ns,0.010055
snipefly_tob_l16,max_delays_ns,11.298
snipefly_tob_l16,period_ns,1.298
snipefly_tob_l16,power_mw,48.4621
snipefly_tob_l16,setup_slack_ns,0.052071
snipefly_tob_l16,synth_cells,67284
snipefly_tob_l16,timed_endpoints,72804
snipefly_tob_l16,wire_length_um,981269
snipefly_tob_l16_800,bench_cycles,9995
snipefly_tob_l16_800,bench_events_per_kcycle,500
snipefly_tob_l16_800,bench_print_to_release_cycles,10
snipefly_tob_l16_800,bench_releases_per_kcycle,1000
snipefly_tob_l16_800,cell_area_um2,13081.3
snipefly_tob_l16_800,core_area_um2,60501.2
snipefly_tob_l16_800,die_area_um2,62645.1
snipefly_tob_l16_800,excepted_endpoints,340
snipefly_tob_l16_800,exceptions,16
snipefly_tob_l16_800,hold_slack_ns,0.010055
snipefly_tob_l16_800,max_delays_ns,11.25
snipefly_tob_l16_800,period_ns,1.25
snipefly_tob_l16_800,power_mw,49.2086
snipefly_tob_l16_800,setup_slack_ns,0.02262
snipefly_tob_l16_800,synth_cells,67284
snipefly_tob_l16_800,timed_endpoints,72804
snipefly_tob_l16_800,wire_length_um,981301
