Power breakdown of build/signoff/snipefly_tob
=============================================

Written by scripts/power_breakdown.py from the run's power/instances.tsv, report.json and layout/final.v.

Stated macro power from signoff/snipefly_tob.toml: fakeram_256x128 2 mW x 10, fakeram_256x64 1.2 mW x 1

Power by group (mW)
-------------------

clock = clock buffers + clock gates; sequential = flip-flops; combinational = logic and physical cells.

====================  ========  =========  =======  ======
group                 internal  switching  leakage   total
====================  ========  =========  =======  ======
clock                    2.214      2.495    0.103   4.813
sequential               4.144      0.155    0.044   4.342
combinational            0.719      2.029    0.022   2.769
macro (Liberty)          6.138      0.270    1.418   7.826
macro (stated, TOML)         -          -        -  21.200
total                   13.215      4.949    1.587  40.950
====================  ========  =========  =======  ======

Cross-check against report.json (tolerance 0.5%)
-------------------------------------------------

======================  =======  ===========  ==========  =====
figure                     here  report.json  difference  check
======================  =======  ===========  ==========  =====
clock_power_mw           4.8128       4.8128     +0.000%     ok
sequential_power_mw      4.3424       4.3424     +0.000%     ok
combinational_power_mw   2.7695       2.7695     +0.000%     ok
macro_power_mw          29.0258      29.0258     -0.000%     ok
internal_power_mw       13.2148      13.2148     +0.000%     ok
switching_power_mw       4.9488       4.9488     +0.000%     ok
leakage_power_mw         1.5868       1.5868     +0.000%     ok
power_mw                40.9504      40.9504     -0.000%     ok
======================  =======  ===========  ==========  =====

Power by unit and kind (mW)
---------------------------

Units in brackets are top-level cells, named by the flow step that made them. macro = Liberty; stated = [power] macro_mw.

=======================  ======  ============  ==========  =====  =====  =====  ======  ======
unit                      cells  clock buffer  clock gate   flop  logic  macro  stated   total
=======================  ======  ============  ==========  =====  =====  =====  ======  ======
u_ladder.g_macro[*]          12         0.000       0.015  0.000  0.000  6.153  12.000  18.168
u_store.g_bank[*]          1304         0.000       0.045  0.210  0.000  1.167   8.000   9.422
(clock tree)               1362         4.515       0.000  0.000  0.000  0.000   0.000   4.515
u_state                      77         0.000       0.001  0.073  0.000  0.506   1.200   1.780
u_ingress                  5432         0.000       0.069  1.598  0.000  0.000   0.000   1.667
(flattened logic)         40615         0.000       0.000  0.000  1.522  0.000   0.000   1.522
(timing repair)            7088         0.000       0.000  0.000  1.039  0.000   0.000   1.039
u_ladder                    791         0.000       0.000  0.862  0.000  0.000   0.000   0.862
u_release                  1950         0.000       0.003  0.461  0.000  0.000   0.000   0.464
u_store.g_patches[*]       1652         0.000       0.085  0.246  0.000  0.000   0.000   0.330
u_gate                      993         0.000       0.005  0.235  0.000  0.000   0.000   0.241
u_ladder.g_read_bank[*]     774         0.000       0.012  0.220  0.000  0.000   0.000   0.232
u_ladder.g_back_bank[*]     774         0.000       0.013  0.218  0.000  0.000   0.000   0.230
(port buffers)              576         0.000       0.000  0.000  0.102  0.000   0.000   0.102
u_regport                   177         0.000       0.000  0.100  0.000  0.000   0.000   0.100
(hold repair)              3266         0.000       0.000  0.000  0.094  0.000   0.000   0.094
u_store.u_records           570         0.000       0.009  0.062  0.000  0.000   0.000   0.071
u_store.u_live             1099         0.000       0.040  0.023  0.000  0.000   0.000   0.063
u_store                      24         0.000       0.000  0.032  0.000  0.000   0.000   0.032
(slew repair)                58         0.000       0.000  0.000  0.013  0.000   0.000   0.013
u_core_rst_sync               2         0.000       0.000  0.002  0.000  0.000   0.000   0.002
u_cfg_rst_sync                2         0.000       0.000  0.000  0.000  0.000   0.000   0.000
(physical)               783650         0.000       0.000  0.000  0.000  0.000   0.000   0.000
=======================  ======  ============  ==========  =====  =====  =====  ======  ======

Largest 15 register groups by flip-flop power
---------------------------------------------

============================  =====  =====  ======
register                      flops  gated      mW
============================  =====  =====  ======
u_ladder.c4_price               384      0  0.4433
u_ingress.u_ack.entry           324      0  0.2957
u_release.active                254      0  0.2519
u_ladder.res_cross_head         120      0  0.1166
u_ladder.res_cross_tail         120      0  0.1160
u_gate.u_release_fifo.head      108      0  0.1014
u_ingress.u_cancel.record_q      70      0  0.0799
u_ingress.u_ack.gw_ack_data      64      0  0.0624
u_state.reg_st_rdata             64      0  0.0619
u_release.bands                  64      0  0.0584
u_ingress.payload_body[1]        58      0  0.0565
u_ingress.payload_body[0]        58      0  0.0562
u_ingress.payload_body[2]        58      0  0.0552
u_ladder.g_read_bank[0].bank    128    128  0.0473
u_gate.u_reject_fifo.head        50      0  0.0455
============================  =====  =====  ======

Clock-gated flip-flops by unit
------------------------------

gated = the CLK pin is reached through a clock gate (ICG). CLK activity = the flops' mean clock-pin toggle rate in the workload, as a share of their clock port's.

=======================  =====  =====  =======  ==============  ========  ==========  =====================
unit                     flops  gated  gated %  CLK activity %  gated mW  ungated mW            clock roots
=======================  =====  =====  =======  ==============  ========  ==========  =====================
u_ingress                 5304   4224     79.6            21.0     0.422       1.175               clk 5304
u_release                 1944   1524     78.4            21.7     0.050       0.411               clk 1944
u_store.g_patches[*]      1508   1344     89.1            10.9     0.080       0.166               clk 1508
u_store.g_bank[*]         1232   1024     83.1            17.7     0.012       0.198               clk 1232
u_store.u_live            1035   1024     98.9             2.0     0.012       0.011               clk 1035
u_gate                     985    774     78.6            23.5     0.038       0.198                clk 985
u_ladder                   790      0      0.0           100.0     0.000       0.862                clk 790
u_ladder.g_back_bank[*]    768    768    100.0            27.3     0.218       0.000                clk 768
u_ladder.g_read_bank[*]    768    768    100.0            24.1     0.220       0.000                clk 768
u_store.u_records          558    552     98.9             3.8     0.056       0.006                clk 558
u_regport                  177      0      0.0           100.0     0.000       0.100     cfg_clk 85, clk 92
u_state                     75      0      0.0           100.0     0.000       0.073                 clk 75
u_store                     24      0      0.0           100.0     0.000       0.032                 clk 24
u_cfg_rst_sync               2      0      0.0           100.0     0.000       0.000              cfg_clk 2
u_core_rst_sync              2      0      0.0           100.0     0.000       0.002                  clk 2
total                    15172  12002     79.1            24.1     1.108       3.235  cfg_clk 87, clk 15085
=======================  =====  =====  =======  ==============  ========  ==========  =====================

Notes
-----

- cells: clock buffer 1362, clock gate 449, flop 15172, logic 51604, macro 11, physical 783650
- clock trace from clk, cfg_clk on layout/final.v: 1362 buffers/inverters, 449 clock gates, 15183 clock pins of flops and macros reached
- flops whose clock pin the trace does not reach: 0
- clock gates the trace does not reach: 0
- clock nets also reach: nothing else
- against the timer's clock cells in power/clocks.log: 1811 in both, 0 only traced here, 0 only in the timer
