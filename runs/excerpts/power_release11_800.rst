Power breakdown of build/signoff/snipefly_tob_800
=================================================

Written by scripts/power_breakdown.py from the run's power/instances.tsv, report.json and layout/final.v.

Stated macro power from signoff/snipefly_tob_800.toml: fakeram_256x128 2 mW x 10, fakeram_256x64 1.2 mW x 1

Power by group (mW)
-------------------

clock = clock buffers + clock gates; sequential = flip-flops; combinational = logic and physical cells.

====================  ========  =========  =======  ======
group                 internal  switching  leakage   total
====================  ========  =========  =======  ======
clock                    2.976      3.417    0.081   6.474
sequential               8.314      0.185    0.042   8.541
combinational            0.853      2.362    0.022   3.237
macro (Liberty)         23.729      0.733    1.418  25.881
macro (stated, TOML)         -          -        -  21.200
total                   35.872      6.697    1.564  65.333
====================  ========  =========  =======  ======

Cross-check against report.json (tolerance 0.5%)
-------------------------------------------------

======================  =======  ===========  ==========  =====
figure                     here  report.json  difference  check
======================  =======  ===========  ==========  =====
clock_power_mw           6.4737       6.4737     +0.000%     ok
sequential_power_mw      8.5411       8.5411     +0.000%     ok
combinational_power_mw   3.2373       3.2373     +0.000%     ok
macro_power_mw          47.0806      47.0806     -0.000%     ok
internal_power_mw       35.8720      35.8720     +0.000%     ok
switching_power_mw       6.6968       6.6968     +0.000%     ok
leakage_power_mw         1.5639       1.5639     +0.000%     ok
power_mw                65.3326      65.3326     -0.000%     ok
======================  =======  ===========  ==========  =====

Power by unit and kind (mW)
---------------------------

Units in brackets are top-level cells, named by the flow step that made them. macro = Liberty; stated = [power] macro_mw.

=======================  ======  ============  ==========  =====  =====  ======  ======  ======
unit                      cells  clock buffer  clock gate   flop  logic   macro  stated   total
=======================  ======  ============  ==========  =====  =====  ======  ======  ======
u_ladder.g_macro[*]           6         0.000       0.000  0.000  0.000  14.320  12.000  26.320
u_store.g_bank[*]          1236         0.000       0.000  1.217  0.000   9.243   8.000  18.460
(clock tree)               1222         6.280       0.000  0.000  0.000   0.000   0.000   6.280
u_state                      76         0.000       0.000  0.075  0.000   2.317   1.200   3.593
u_release                  1944         0.000       0.000  1.928  0.000   0.000   0.000   1.928
(flattened logic)         44005         0.000       0.000  0.000  1.827   0.000   0.000   1.827
u_ingress                  5433         0.000       0.076  1.699  0.000   0.000   0.000   1.775
(timing repair)            7897         0.000       0.000  0.000  1.208   0.000   0.000   1.208
u_store.u_live             1035         0.000       0.000  1.021  0.000   0.000   0.000   1.021
u_ladder                    791         0.000       0.000  0.899  0.000   0.000   0.000   0.899
u_gate                      987         0.000       0.002  0.701  0.000   0.000   0.000   0.703
u_store.g_patches[*]       1652         0.000       0.081  0.298  0.000   0.000   0.000   0.379
u_ladder.g_read_bank[*]     774         0.000       0.014  0.272  0.000   0.000   0.000   0.286
u_ladder.g_back_bank[*]     774         0.000       0.013  0.227  0.000   0.000   0.000   0.240
(port buffers)              575         0.000       0.000  0.000  0.120   0.000   0.000   0.120
u_regport                   177         0.000       0.000  0.103  0.000   0.000   0.000   0.103
u_store.u_records           570         0.000       0.009  0.064  0.000   0.000   0.000   0.073
(hold repair)              2472         0.000       0.000  0.000  0.070   0.000   0.000   0.070
u_store                      24         0.000       0.000  0.033  0.000   0.000   0.000   0.033
(slew repair)                75         0.000       0.000  0.000  0.012   0.000   0.000   0.012
u_core_rst_sync               2         0.000       0.000  0.002  0.000   0.000   0.000   0.002
u_cfg_rst_sync                2         0.000       0.000  0.000  0.000   0.000   0.000   0.000
(physical)               780330         0.000       0.000  0.000  0.000   0.000   0.000   0.000
=======================  ======  ============  ==========  =====  =====  ======  ======  ======

Largest 15 register groups by flip-flop power
---------------------------------------------

===================================  =====  =====  ======
register                             flops  gated      mW
===================================  =====  =====  ======
u_store.u_live.live                   1024      0  1.0094
u_ladder.c4_price                      384      0  0.4623
u_ingress.u_ack.entry                  324      0  0.3072
u_release.active                       254      0  0.2604
u_store.g_bank[1].u_alloc.allocated    256      0  0.2529
u_store.g_bank[0].u_alloc.allocated    256      0  0.2526
u_store.g_bank[2].u_alloc.allocated    256      0  0.2524
u_store.g_bank[3].u_alloc.allocated    256      0  0.2520
u_release.u_queue.slots[0]             254      0  0.2512
u_release.u_queue.slots[3]             254      0  0.2502
u_release.u_queue.slots[5]             254      0  0.2502
u_release.u_queue.slots[2]             254      0  0.2502
u_release.u_queue.slots[4]             254      0  0.2502
u_release.u_queue.slots[1]             254      0  0.2497
u_ladder.res_cross_head                120      0  0.1214
===================================  =====  =====  ======

Clock-gated flip-flops by unit
------------------------------

gated = the CLK pin is reached through a clock gate (ICG). CLK activity = the flops' mean clock-pin toggle rate in the workload, as a share of their clock port's.

=======================  =====  =====  =======  ==============  ========  ==========  =====================
unit                     flops  gated  gated %  CLK activity %  gated mW  ungated mW            clock roots
=======================  =====  =====  =======  ==============  ========  ==========  =====================
u_ingress                 5304   4224     79.6            21.0     0.441       1.258               clk 5304
u_release                 1944      0      0.0           100.0     0.000       1.928               clk 1944
u_store.g_patches[*]      1508   1344     89.1            10.9     0.125       0.173               clk 1508
u_store.g_bank[*]         1232      0      0.0           100.0     0.000       1.217               clk 1232
u_store.u_live            1035      0      0.0           100.0     0.000       1.021               clk 1035
u_gate                     985    300     30.5            70.9     0.025       0.676                clk 985
u_ladder                   790      0      0.0           100.0     0.000       0.899                clk 790
u_ladder.g_back_bank[*]    768    768    100.0            27.1     0.227       0.000                clk 768
u_ladder.g_read_bank[*]    768    768    100.0            23.9     0.272       0.000                clk 768
u_store.u_records          558    552     98.9             3.7     0.058       0.007                clk 558
u_regport                  177      0      0.0           100.0     0.000       0.103     cfg_clk 85, clk 92
u_state                     75      0      0.0           100.0     0.000       0.075                 clk 75
u_store                     24      0      0.0           100.0     0.000       0.033                 clk 24
u_cfg_rst_sync               2      0      0.0           100.0     0.000       0.000              cfg_clk 2
u_core_rst_sync              2      0      0.0           100.0     0.000       0.002                  clk 2
total                    15172   7956     52.4            50.5     1.148       7.393  cfg_clk 87, clk 15085
=======================  =====  =====  =======  ==============  ========  ==========  =====================

Notes
-----

- cells: clock buffer 1222, clock gate 298, flop 15172, logic 55026, macro 11, physical 780330
- clock trace from clk, cfg_clk on layout/final.v: 1222 buffers/inverters, 298 clock gates, 15183 clock pins of flops and macros reached
- flops whose clock pin the trace does not reach: 0
- clock gates the trace does not reach: 0
- clock nets also reach: nothing else
- against the timer's clock cells in power/clocks.log: 1520 in both, 0 only traced here, 0 only in the timer
