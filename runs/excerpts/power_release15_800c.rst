Power breakdown of build/signoff/snipefly_tob_800c
==================================================

Written by scripts/power_breakdown.py from the run's power/instances.tsv, report.json and layout/final.v.

Stated macro power from signoff/snipefly_tob_800c.toml: fakeram_256x128 2 mW x 10, fakeram_256x64 1.2 mW x 1

Power by group (mW)
-------------------

clock = clock buffers + clock gates; sequential = flip-flops; combinational = logic and physical cells.

====================  ========  =========  =======  ======
group                 internal  switching  leakage   total
====================  ========  =========  =======  ======
clock                    2.179      2.595    0.099   4.873
sequential               4.336      0.171    0.044   4.551
combinational            0.743      2.206    0.025   2.974
macro (Liberty)          6.268      0.245    1.418   7.931
macro (stated, TOML)         -          -        -  21.200
total                   13.526      5.217    1.585  41.529
====================  ========  =========  =======  ======

Cross-check against report.json (tolerance 0.5%)
-------------------------------------------------

======================  =======  ===========  ==========  =====
figure                     here  report.json  difference  check
======================  =======  ===========  ==========  =====
clock_power_mw           4.8731       4.8730     +0.003%     ok
sequential_power_mw      4.5509       4.5509     +0.000%     ok
combinational_power_mw   2.9740       2.9741     -0.004%     ok
macro_power_mw          29.1305      29.1305     -0.000%     ok
internal_power_mw       13.5263      13.5263     +0.000%     ok
switching_power_mw       5.2171       5.2171     +0.000%     ok
leakage_power_mw         1.5851       1.5851     +0.000%     ok
power_mw                41.5286      41.5286     -0.000%     ok
======================  =======  ===========  ==========  =====

Power by unit and kind (mW)
---------------------------

Units in brackets are top-level cells, named by the flow step that made them. macro = Liberty; stated = [power] macro_mw.

=======================  ======  ============  ==========  =====  =====  =====  ======  ======
unit                      cells  clock buffer  clock gate   flop  logic  macro  stated   total
=======================  ======  ============  ==========  =====  =====  =====  ======  ======
u_ladder.g_macro[*]          12         0.000       0.017  0.000  0.000  6.232  12.000  18.248
u_store.g_bank[*]          1304         0.000       0.047  0.219  0.000  1.184   8.000   9.451
(clock tree)               1292         4.553       0.000  0.000  0.000  0.000   0.000   4.553
u_state                      77         0.000       0.002  0.075  0.000  0.514   1.200   1.792
u_ingress                  5433         0.000       0.077  1.668  0.000  0.000   0.000   1.745
(flattened logic)         41584         0.000       0.000  0.000  1.623  0.000   0.000   1.623
(timing repair)            5980         0.000       0.000  0.000  1.110  0.000   0.000   1.110
u_ladder                    791         0.000       0.000  0.900  0.000  0.000   0.000   0.900
u_release                  1950         0.000       0.003  0.477  0.000  0.000   0.000   0.480
u_store.g_patches[*]       1652         0.000       0.090  0.254  0.000  0.000   0.000   0.344
u_gate                     1027         0.000       0.007  0.249  0.000  0.000   0.000   0.256
u_ladder.g_back_bank[*]     774         0.000       0.014  0.224  0.000  0.000   0.000   0.237
u_ladder.g_read_bank[*]     774         0.000       0.013  0.224  0.000  0.000   0.000   0.237
u_regport                   225         0.000       0.000  0.136  0.000  0.000   0.000   0.136
(port buffers)              575         0.000       0.000  0.000  0.125  0.000   0.000   0.125
(hold repair)              4076         0.000       0.000  0.000  0.103  0.000   0.000   0.103
u_store.u_records           570         0.000       0.009  0.065  0.000  0.000   0.000   0.074
u_store.u_live             1099         0.000       0.041  0.024  0.000  0.000   0.000   0.065
u_store                      24         0.000       0.000  0.034  0.000  0.000   0.000   0.034
(slew repair)                63         0.000       0.000  0.000  0.011  0.000   0.000   0.011
(other)                    1431         0.000       0.000  0.000  0.002  0.000   0.000   0.003
u_core_rst_sync               2         0.000       0.000  0.002  0.000  0.000   0.000   0.002
u_cfg_rst_sync                2         0.000       0.000  0.000  0.000  0.000   0.000   0.000
(physical)               775961         0.000       0.000  0.000  0.000  0.000   0.000   0.000
=======================  ======  ============  ==========  =====  =====  =====  ======  ======

Largest 15 register groups by flip-flop power
---------------------------------------------

===========================  =====  =====  ======
register                     flops  gated      mW
===========================  =====  =====  ======
u_ladder.c4_price              384      0  0.4611
u_ingress.u_ack.entry          324      0  0.3071
u_release.active               254      0  0.2604
u_ladder.res_cross_head        120      0  0.1209
u_ladder.res_cross_tail        120      0  0.1204
u_gate.u_release_fifo.head     108      0  0.1053
u_ingress.u_cancel.record_q     70      0  0.0833
u_ingress.u_ack.gw_ack_data     64      0  0.0653
u_state.reg_st_rdata            64      0  0.0644
u_release.bands                 64      0  0.0606
u_ingress.payload_body[1]       58      0  0.0587
u_ingress.payload_body[0]       58      0  0.0580
u_ingress.payload_body[2]       58      0  0.0575
u_ingress.s5                    30      0  0.0515
u_ingress.s3                    30      0  0.0482
===========================  =====  =====  ======

Clock-gated flip-flops by unit
------------------------------

gated = the CLK pin is reached through a clock gate (ICG). CLK activity = the flops' mean clock-pin toggle rate in the workload, as a share of their clock port's.

=======================  =====  =====  =======  ==============  ========  ==========  ===================================
unit                     flops  gated  gated %  CLK activity %  gated mW  ungated mW                          clock roots
=======================  =====  =====  =======  ==============  ========  ==========  ===================================
u_ingress                 5304   4224     79.6            21.0     0.439       1.229                             clk 5304
u_release                 1944   1524     78.4            21.7     0.051       0.426                             clk 1944
u_store.g_patches[*]      1508   1344     89.1            10.9     0.083       0.171                             clk 1508
u_store.g_bank[*]         1232   1024     83.1            17.7     0.013       0.206                             clk 1232
u_store.u_live            1035   1024     98.9             2.0     0.013       0.011                             clk 1035
u_gate                    1018    806     79.2            23.0     0.042       0.207                             clk 1018
u_ladder                   790      0      0.0           100.0     0.000       0.900                              clk 790
u_ladder.g_back_bank[*]    768    768    100.0            26.9     0.224       0.000                              clk 768
u_ladder.g_read_bank[*]    768    768    100.0            23.7     0.224       0.000                              clk 768
u_store.u_records          558    552     98.9             3.7     0.058       0.006                              clk 558
u_regport                  209      0      0.0           100.0     0.000       0.136                  cfg_clk 85, clk 124
u_state                     75      0      0.0           100.0     0.000       0.075                               clk 75
(other)                     72      0      0.0               -     0.000       0.000                         unreached 72
u_store                     24      0      0.0           100.0     0.000       0.034                               clk 24
u_cfg_rst_sync               2      0      0.0           100.0     0.000       0.000                            cfg_clk 2
u_core_rst_sync              2      0      0.0           100.0     0.000       0.002                                clk 2
total                    15309  12034     78.6            24.2     1.147       3.404  cfg_clk 87, clk 15150, unreached 72
=======================  =====  =====  =======  ==============  ========  ==========  ===================================

Notes
-----

- cells: clock buffer 1292, clock gate 488, flop 15309, logic 53617, macro 11, physical 775961
- clock trace from clk, cfg_clk on layout/final.v: 1292 buffers/inverters, 450 clock gates, 15248 clock pins of flops and macros reached
- flops whose clock pin the trace does not reach: 72
- clock gates the trace does not reach: 38
- clock nets also reach: nothing else
- against the timer's clock cells in power/clocks.log: 1742 in both, 0 only traced here, 0 only in the timer
