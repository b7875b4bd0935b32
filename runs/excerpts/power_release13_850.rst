Power breakdown of build/signoff/snipefly_tob_850
=================================================

Written by scripts/power_breakdown.py from the run's power/instances.tsv, report.json and layout/final.v.

Stated macro power from signoff/snipefly_tob_850.toml: fakeram_256x128 2 mW x 10, fakeram_256x64 1.2 mW x 1

Power by group (mW)
-------------------

clock = clock buffers + clock gates; sequential = flip-flops; combinational = logic and physical cells.

====================  ========  =========  =======  ======
group                 internal  switching  leakage   total
====================  ========  =========  =======  ======
clock                    2.446      2.755    0.103   5.304
sequential               4.580      0.171    0.044   4.795
combinational            0.802      2.244    0.028   3.073
macro (Liberty)          6.722      0.295    1.418   8.436
macro (stated, TOML)         -          -        -  21.200
total                   14.550      5.465    1.592  42.807
====================  ========  =========  =======  ======

Cross-check against report.json (tolerance 0.5%)
-------------------------------------------------

======================  =======  ===========  ==========  =====
figure                     here  report.json  difference  check
======================  =======  ===========  ==========  =====
clock_power_mw           5.3037       5.3037     +0.000%     ok
sequential_power_mw      4.7947       4.7947     +0.000%     ok
combinational_power_mw   3.0729       3.0729     +0.000%     ok
macro_power_mw          29.6358      29.6358     -0.000%     ok
internal_power_mw       14.5497      14.5497     +0.000%     ok
switching_power_mw       5.4650       5.4650     +0.000%     ok
leakage_power_mw         1.5924       1.5924     +0.000%     ok
power_mw                42.8071      42.8071     -0.000%     ok
======================  =======  ===========  ==========  =====

Power by unit and kind (mW)
---------------------------

Units in brackets are top-level cells, named by the flow step that made them. macro = Liberty; stated = [power] macro_mw.

=======================  ======  ============  ==========  =====  =====  =====  ======  ======
unit                      cells  clock buffer  clock gate   flop  logic  macro  stated   total
=======================  ======  ============  ==========  =====  =====  =====  ======  ======
u_ladder.g_macro[*]          12         0.000       0.017  0.000  0.000  6.663  12.000  18.679
u_store.g_bank[*]          1304         0.000       0.050  0.232  0.000  1.230   8.000   9.512
(clock tree)               1362         4.975       0.000  0.000  0.000  0.000   0.000   4.975
u_ingress                  5432         0.000       0.077  1.769  0.000  0.000   0.000   1.846
u_state                      77         0.000       0.002  0.080  0.000  0.543   1.200   1.825
(flattened logic)         40615         0.000       0.000  0.000  1.687  0.000   0.000   1.687
(timing repair)            7088         0.000       0.000  0.000  1.154  0.000   0.000   1.154
u_ladder                    791         0.000       0.000  0.952  0.000  0.000   0.000   0.952
u_release                  1950         0.000       0.003  0.510  0.000  0.000   0.000   0.513
u_store.g_patches[*]       1652         0.000       0.093  0.272  0.000  0.000   0.000   0.366
u_gate                      993         0.000       0.006  0.260  0.000  0.000   0.000   0.266
u_ladder.g_read_bank[*]     774         0.000       0.013  0.241  0.000  0.000   0.000   0.254
u_ladder.g_back_bank[*]     774         0.000       0.014  0.239  0.000  0.000   0.000   0.253
(port buffers)              576         0.000       0.000  0.000  0.113  0.000   0.000   0.113
u_regport                   177         0.000       0.000  0.109  0.000  0.000   0.000   0.109
(hold repair)              3266         0.000       0.000  0.000  0.104  0.000   0.000   0.104
u_store.u_records           570         0.000       0.010  0.068  0.000  0.000   0.000   0.078
u_store.u_live             1099         0.000       0.045  0.025  0.000  0.000   0.000   0.070
u_store                      24         0.000       0.000  0.036  0.000  0.000   0.000   0.036
(slew repair)                58         0.000       0.000  0.000  0.014  0.000   0.000   0.014
u_core_rst_sync               2         0.000       0.000  0.003  0.000  0.000   0.000   0.003
u_cfg_rst_sync                2         0.000       0.000  0.000  0.000  0.000   0.000   0.000
(physical)               783611         0.000       0.000  0.000  0.000  0.000   0.000   0.000
=======================  ======  ============  ==========  =====  =====  =====  ======  ======

Largest 15 register groups by flip-flop power
---------------------------------------------

============================  =====  =====  ======
register                      flops  gated      mW
============================  =====  =====  ======
u_ladder.c4_price               384      0  0.4903
u_ingress.u_ack.entry           324      0  0.3263
u_release.active                254      0  0.2781
u_ladder.res_cross_head         120      0  0.1285
u_ladder.res_cross_tail         120      0  0.1279
u_gate.u_release_fifo.head      108      0  0.1119
u_ingress.u_cancel.record_q      70      0  0.0881
u_ingress.u_ack.gw_ack_data      64      0  0.0688
u_state.reg_st_rdata             64      0  0.0683
u_release.bands                  64      0  0.0648
u_ingress.payload_body[1]        58      0  0.0624
u_ingress.payload_body[0]        58      0  0.0618
u_ingress.payload_body[2]        58      0  0.0611
u_ladder.g_read_bank[0].bank    128    128  0.0522
u_gate.u_reject_fifo.head        50      0  0.0505
============================  =====  =====  ======

Clock-gated flip-flops by unit
------------------------------

gated = the CLK pin is reached through a clock gate (ICG). CLK activity = the flops' mean clock-pin toggle rate in the workload, as a share of their clock port's.

=======================  =====  =====  =======  ==============  ========  ==========  =====================
unit                     flops  gated  gated %  CLK activity %  gated mW  ungated mW            clock roots
=======================  =====  =====  =======  ==============  ========  ==========  =====================
u_ingress                 5304   4224     79.6            21.0     0.471       1.297               clk 5304
u_release                 1944   1524     78.4            21.7     0.055       0.454               clk 1944
u_store.g_patches[*]      1508   1344     89.1            10.9     0.089       0.183               clk 1508
u_store.g_bank[*]         1232   1024     83.1            17.7     0.014       0.218               clk 1232
u_store.u_live            1035   1024     98.9             2.0     0.014       0.012               clk 1035
u_gate                     985    774     78.6            23.5     0.041       0.218                clk 985
u_ladder                   790      0      0.0           100.0     0.000       0.952                clk 790
u_ladder.g_back_bank[*]    768    768    100.0            27.2     0.239       0.000                clk 768
u_ladder.g_read_bank[*]    768    768    100.0            23.9     0.241       0.000                clk 768
u_store.u_records          558    552     98.9             3.8     0.061       0.007                clk 558
u_regport                  177      0      0.0           100.0     0.000       0.109     cfg_clk 85, clk 92
u_state                     75      0      0.0           100.0     0.000       0.080                 clk 75
u_store                     24      0      0.0           100.0     0.000       0.036                 clk 24
u_cfg_rst_sync               2      0      0.0           100.0     0.000       0.000              cfg_clk 2
u_core_rst_sync              2      0      0.0           100.0     0.000       0.003                  clk 2
total                    15172  12002     79.1            24.1     1.225       3.570  cfg_clk 87, clk 15085
=======================  =====  =====  =======  ==============  ========  ==========  =====================

Notes
-----

- cells: clock buffer 1362, clock gate 449, flop 15172, logic 51604, macro 11, physical 783611
- clock trace from clk, cfg_clk on layout/final.v: 1362 buffers/inverters, 449 clock gates, 15183 clock pins of flops and macros reached
- flops whose clock pin the trace does not reach: 0
- clock gates the trace does not reach: 0
- clock nets also reach: nothing else
- against the timer's clock cells in power/clocks.log: 1811 in both, 0 only traced here, 0 only in the timer
