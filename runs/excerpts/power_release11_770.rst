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
clock                    2.866      3.291    0.081   6.239
sequential               7.999      0.179    0.042   8.220
combinational            0.821      2.277    0.022   3.119
macro (Liberty)         22.852      0.712    1.418  24.982
macro (stated, TOML)         -          -        -  21.200
total                   34.538      6.459    1.563  63.760
====================  ========  =========  =======  ======

Cross-check against report.json (tolerance 0.5%)
-------------------------------------------------

======================  =======  ===========  ==========  =====
figure                     here  report.json  difference  check
======================  =======  ===========  ==========  =====
clock_power_mw           6.2391       6.2391     +0.000%     ok
sequential_power_mw      8.2198       8.2198     +0.000%     ok
combinational_power_mw   3.1192       3.1192     +0.000%     ok
macro_power_mw          46.1820      46.1820     -0.000%     ok
internal_power_mw       34.5384      34.5384     +0.000%     ok
switching_power_mw       6.4585       6.4585     +0.000%     ok
leakage_power_mw         1.5631       1.5631     +0.000%     ok
power_mw                63.7600      63.7600     -0.000%     ok
======================  =======  ===========  ==========  =====

Power by unit and kind (mW)
---------------------------

Units in brackets are top-level cells, named by the flow step that made them. macro = Liberty; stated = [power] macro_mw.

=======================  ======  ============  ==========  =====  =====  ======  ======  ======
unit                      cells  clock buffer  clock gate   flop  logic   macro  stated   total
=======================  ======  ============  ==========  =====  =====  ======  ======  ======
u_ladder.g_macro[*]           6         0.000       0.000  0.000  0.000  13.824  12.000  25.824
u_store.g_bank[*]          1236         0.000       0.000  1.171  0.000   8.921   8.000  18.092
(clock tree)               1222         6.052       0.000  0.000  0.000   0.000   0.000   6.052
u_state                      76         0.000       0.000  0.073  0.000   2.237   1.200   3.509
u_release                  1944         0.000       0.000  1.856  0.000   0.000   0.000   1.856
(flattened logic)         44005         0.000       0.000  0.000  1.765   0.000   0.000   1.765
u_ingress                  5433         0.000       0.073  1.630  0.000   0.000   0.000   1.702
(timing repair)            7897         0.000       0.000  0.000  1.161   0.000   0.000   1.161
u_store.u_live             1035         0.000       0.000  0.982  0.000   0.000   0.000   0.982
u_ladder                    791         0.000       0.000  0.865  0.000   0.000   0.000   0.865
u_gate                      987         0.000       0.002  0.675  0.000   0.000   0.000   0.677
u_store.g_patches[*]       1652         0.000       0.078  0.285  0.000   0.000   0.000   0.363
u_ladder.g_read_bank[*]     774         0.000       0.013  0.265  0.000   0.000   0.000   0.278
u_ladder.g_back_bank[*]     774         0.000       0.013  0.221  0.000   0.000   0.000   0.233
(port buffers)              575         0.000       0.000  0.000  0.115   0.000   0.000   0.115
u_regport                   177         0.000       0.000  0.100  0.000   0.000   0.000   0.100
u_store.u_records           570         0.000       0.009  0.062  0.000   0.000   0.000   0.071
(hold repair)              2472         0.000       0.000  0.000  0.067   0.000   0.000   0.067
u_store                      24         0.000       0.000  0.032  0.000   0.000   0.000   0.032
(slew repair)                75         0.000       0.000  0.000  0.012   0.000   0.000   0.012
u_core_rst_sync               2         0.000       0.000  0.002  0.000   0.000   0.000   0.002
u_cfg_rst_sync                2         0.000       0.000  0.000  0.000   0.000   0.000   0.000
(physical)               780337         0.000       0.000  0.000  0.000   0.000   0.000   0.000
=======================  ======  ============  ==========  =====  =====  ======  ======  ======

Largest 15 register groups by flip-flop power
---------------------------------------------

===================================  =====  =====  ======
register                             flops  gated      mW
===================================  =====  =====  ======
u_store.u_live.live                   1024      0  0.9710
u_ladder.c4_price                      384      0  0.4441
u_ingress.u_ack.entry                  324      0  0.2958
u_release.active                       254      0  0.2508
u_store.g_bank[3].u_alloc.allocated    256      0  0.2435
u_store.g_bank[0].u_alloc.allocated    256      0  0.2428
u_store.g_bank[2].u_alloc.allocated    256      0  0.2427
u_store.g_bank[1].u_alloc.allocated    256      0  0.2424
u_release.u_queue.slots[3]             254      0  0.2413
u_release.u_queue.slots[5]             254      0  0.2412
u_release.u_queue.slots[0]             254      0  0.2411
u_release.u_queue.slots[2]             254      0  0.2410
u_release.u_queue.slots[1]             254      0  0.2406
u_release.u_queue.slots[4]             254      0  0.2404
u_ladder.res_cross_head                120      0  0.1170
===================================  =====  =====  ======

Clock-gated flip-flops by unit
------------------------------

gated = the CLK pin is reached through a clock gate (ICG). CLK activity = the flops' mean clock-pin toggle rate in the workload, as a share of their clock port's.

=======================  =====  =====  =======  ==============  ========  ==========  =====================
unit                     flops  gated  gated %  CLK activity %  gated mW  ungated mW            clock roots
=======================  =====  =====  =======  ==============  ========  ==========  =====================
u_ingress                 5304   4224     79.6            21.0     0.419       1.210               clk 5304
u_release                 1944      0      0.0           100.0     0.000       1.856               clk 1944
u_store.g_patches[*]      1508   1344     89.1            10.9     0.119       0.167               clk 1508
u_store.g_bank[*]         1232      0      0.0           100.0     0.000       1.171               clk 1232
u_store.u_live            1035      0      0.0           100.0     0.000       0.982               clk 1035
u_gate                     985    300     30.5            70.9     0.025       0.651                clk 985
u_ladder                   790      0      0.0           100.0     0.000       0.865                clk 790
u_ladder.g_back_bank[*]    768    768    100.0            27.3     0.221       0.000                clk 768
u_ladder.g_read_bank[*]    768    768    100.0            24.1     0.265       0.000                clk 768
u_store.u_records          558    552     98.9             3.8     0.056       0.006                clk 558
u_regport                  177      0      0.0           100.0     0.000       0.100     cfg_clk 85, clk 92
u_state                     75      0      0.0           100.0     0.000       0.073                 clk 75
u_store                     24      0      0.0           100.0     0.000       0.032                 clk 24
u_cfg_rst_sync               2      0      0.0           100.0     0.000       0.000              cfg_clk 2
u_core_rst_sync              2      0      0.0           100.0     0.000       0.002                  clk 2
total                    15172   7956     52.4            50.6     1.104       7.116  cfg_clk 87, clk 15085
=======================  =====  =====  =======  ==============  ========  ==========  =====================

Notes
-----

- cells: clock buffer 1222, clock gate 298, flop 15172, logic 55026, macro 11, physical 780337
- clock trace from clk, cfg_clk on layout/final.v: 1222 buffers/inverters, 298 clock gates, 15183 clock pins of flops and macros reached
- flops whose clock pin the trace does not reach: 0
- clock gates the trace does not reach: 0
- clock nets also reach: nothing else
- against the timer's clock cells in power/clocks.log: 1520 in both, 0 only traced here, 0 only in the timer
