name,figure,value
snipefly_tob,bench_cycles,9981
snipefly_tob,bench_events_per_kcycle,500
snipefly_tob,bench_print_to_release_cycles,10
snipefly_tob,bench_releases_per_kcycle,1000
snipefly_tob,cell_area_um2,11604.7
snipefly_tob,core_area_um2,52052.4
snipefly_tob,die_area_um2,54042.3
snipefly_tob,excepted_endpoints,340
snipefly_tob,exceptions,16
snipefly_tob,hold_slack_ns,0.009678
snipefly_tob,max_delays_ns,11.298
snipefly_tob,period_ns,1.298
snipefly_tob,power_mw,40.9317
snipefly_tob,setup_slack_ns,0.046431
snipefly_tob,synth_cells,59865
snipefly_tob,timed_endpoints,65560
snipefly_tob,wire_length_um,852917
snipefly_tob_800,bench_cycles,9995
snipefly_tob_800,bench_events_per_kcycle,500
snipefly_tob_800,bench_print_to_release_cycles,10
snipefly_tob_800,bench_releases_per_kcycle,1000
snipefly_tob_800,cell_area_um2,11604.8
snipefly_tob_800,core_area_um2,52052.4
snipefly_tob_800,die_area_um2,54042.3
snipefly_tob_800,excepted_endpoints,340
snipefly_tob_800,exceptions,16
snipefly_tob_800,hold_slack_ns,0.009678
snipefly_tob_800,max_delays_ns,11.25
snipefly_tob_800,period_ns,1.25
snipefly_tob_800,power_mw,41.5706
snipefly_tob_800,setup_slack_ns,0.017052
snipefly_tob_800,synth_cells,59865
snipefly_tob_800,timed_endpoints,65560
snipefly_tob_800,wire_length_um,852954
snipefly_tob_800b,bench_cycles,9995
snipefly_tob_800b,bench_events_per_kcycle,500
snipefly_tob_800b,bench_print_to_release_cycles,10
snipefly_tob_800b,bench_releases_per_kcycle,1000
snipefly_tob_800b,cell_area_um2,11668.3
snipefly_tob_800b,cells_touched,485
snipefly_tob_800b,core_area_um2,52052.4
snipefly_tob_800b,die_area_um2,54042.3
snipefly_tob_800b,excepted_endpoints,468
snipefly_tob_800b,exceptions,16
snipefly_tob_800b,hold_slack_ns,0.010001
snipefly_tob_800b,max_delays_ns,11.25
snipefly_tob_800b,period_ns,1.25
snipefly_tob_800b,power_mw,41.6262
snipefly_tob_800b,setup_slack_ns,0.017159
snipefly_tob_800b,synth_cells,58834
snipefly_tob_800b,timed_endpoints,65822
snipefly_tob_800b,wire_length_um,858748
snipefly_tob_800c,bench_cycles,10075
snipefly_tob_800c,bench_events_per_kcycle,500
snipefly_tob_800c,bench_print_to_release_cycles,10
snipefly_tob_800c,bench_releases_per_kcycle,1000
snipefly_tob_800c,cell_area_um2,11668.3
snipefly_tob_800c,cells_touched,0
snipefly_tob_800c,core_area_um2,52052.4
snipefly_tob_800c,die_area_um2,54042.3
snipefly_tob_800c,excepted_endpoints,468
snipefly_tob_800c,exceptions,16
snipefly_tob_800c,hold_slack_ns,0.010001
snipefly_tob_800c,max_delays_ns,11.25
snipefly_tob_800c,period_ns,1.25
snipefly_tob_800c,power_mw,41.5493
snipefly_tob_800c,setup_slack_ns,0.017159
snipefly_tob_800c,synth_cells,59137
snipefly_tob_800c,timed_endpoints,65822
snipefly_tob_800c,wire_length_um,858820
snipefly_tob_850,bench_cycles,10010
snipefly_tob_850,bench_events_per_kcycle,500
snipefly_tob_850,bench_print_to_release_cycles,10
snipefly_tob_850,bench_releases_per_kcycle,1000
snipefly_tob_850,cell_area_um2,11605.3
snipefly_tob_850,core_area_um2,52052.4
snipefly_tob_850,die_area_um2,54042.3
snipefly_tob_850,excepted_endpoints,340
snipefly_tob_850,exceptions,16
snipefly_tob_850,hold_slack_ns,0.009678
snipefly_tob_850,max_delays_ns,11.176
snipefly_tob_850,period_ns,1.176
snipefly_tob_850,power_mw,42.7811
snipefly_tob_850,setup_slack_ns,0.015952
snipefly_tob_850,synth_cells,59865
snipefly_tob_850,timed_endpoints,65560
snipefly_tob_850,wire_length_um,853017
snipefly_tob_l16,bench_cycles,9981
snipefly_tob_l16,bench_events_per_kcycle,500
snipefly_tob_l16,bench_print_to_release_cycles,10
snipefly_tob_l16,bench_releases_per_kcycle,1000
snipefly_tob_l16,cell_area_um2,13005.9
snipefly_tob_l16,core_area_um2,60501.2
snipefly_tob_l16,die_area_um2,62645.1
snipefly_tob_l16,excepted_endpoints,340
snipefly_tob_l16,exceptions,16
snipefly_tob_l16,hold_slack_ns,0.010131
snipefly_tob_l16,max_delays_ns,11.298
snipefly_tob_l16,period_ns,1.298
snipefly_tob_l16,power_mw,48.3802
snipefly_tob_l16,setup_slack_ns,0.048706
snipefly_tob_l16,synth_cells,67909
snipefly_tob_l16,timed_endpoints,73374
snipefly_tob_l16,wire_length_um,995762
snipefly_tob_l16_800,bench_cycles,9995
snipefly_tob_l16_800,bench_events_per_kcycle,500
snipefly_tob_l16_800,bench_print_to_release_cycles,10
snipefly_tob_l16_800,bench_releases_per_kcycle,1000
snipefly_tob_l16_800,cell_area_um2,13006.3
snipefly_tob_l16_800,core_area_um2,60501.2
snipefly_tob_l16_800,die_area_um2,62645.1
snipefly_tob_l16_800,excepted_endpoints,340
snipefly_tob_l16_800,exceptions,16
snipefly_tob_l16_800,hold_slack_ns,0.010133
snipefly_tob_l16_800,max_delays_ns,11.25
snipefly_tob_l16_800,period_ns,1.25
snipefly_tob_l16_800,power_mw,49.1275
snipefly_tob_l16_800,setup_slack_ns,0.021989
snipefly_tob_l16_800,synth_cells,67909
snipefly_tob_l16_800,timed_endpoints,73374
snipefly_tob_l16_800,wire_length_um,995773
