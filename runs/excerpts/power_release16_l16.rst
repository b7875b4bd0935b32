Power breakdown of build/signoff/snipefly_tob_l16
=================================================

Written by scripts/power_breakdown.py from the run's power/instances.tsv, report.json and layout/final.v.

Stated macro power from signoff/snipefly_tob_l16.toml: fakeram_256x128 2 mW x 12, fakeram_256x64 1.2 mW x 1

Power by group (mW)
-------------------

clock = clock buffers + clock gates; sequential = flip-flops; combinational = logic and physical cells.

====================  ========  =========  =======  ======
group                 internal  switching  leakage   total
====================  ========  =========  =======  ======
clock                    2.407      2.838    0.110   5.355
sequential               4.666      0.182    0.049   4.897
combinational            0.777      2.342    0.025   3.144
macro (Liberty)          7.855      0.336    1.676   9.867
macro (stated, TOML)         -          -        -  25.200
total                   15.705      5.697    1.860  48.462
====================  ========  =========  =======  ======

Cross-check against report.json (tolerance 0.5%)
-------------------------------------------------

======================  =======  ===========  ==========  =====
figure                     here  report.json  difference  check
======================  =======  ===========  ==========  =====
clock_power_mw           5.3550       5.3548     +0.003%     ok
sequential_power_mw      4.8967       4.8967     +0.000%     ok
combinational_power_mw   3.1437       3.1439     -0.005%     ok
macro_power_mw          35.0667      35.0667     -0.000%     ok
internal_power_mw       15.7048      15.7048     -0.000%     ok
switching_power_mw       5.6970       5.6970     +0.000%     ok
leakage_power_mw         1.8603       1.8603     +0.000%     ok
power_mw                48.4621      48.4621     +0.000%     ok
======================  =======  ===========  ==========  =====

Power by unit and kind (mW)
---------------------------

Units in brackets are top-level cells, named by the flow step that made them. macro = Liberty; stated = [power] macro_mw.

=======================  ======  ============  ==========  =====  =====  =====  ======  ======
unit                      cells  clock buffer  clock gate   flop  logic  macro  stated   total
=======================  ======  ============  ==========  =====  =====  =====  ======  ======
u_ladder.g_macro[*]          16         0.000       0.020  0.000  0.000  8.193  16.000  24.213
u_store.g_bank[*]          1304         0.000       0.040  0.212  0.000  1.165   8.000   9.417
(clock tree)               1557         5.027       0.000  0.000  0.000  0.000   0.000   5.027
u_state                      77         0.000       0.001  0.073  0.000  0.509   1.200   1.783
(flattened logic)         47452         0.000       0.000  0.000  1.708  0.000   0.000   1.708
u_ingress                  5433         0.000       0.077  1.606  0.000  0.000   0.000   1.683
(timing repair)            8360         0.000       0.000  0.000  1.219  0.000   0.000   1.219
u_ladder                   1010         0.000       0.000  1.105  0.000  0.000   0.000   1.105
u_release                  2510         0.000       0.003  0.540  0.000  0.000   0.000   0.544
u_store.g_patches[*]       2196         0.000       0.101  0.319  0.000  0.000   0.000   0.419
u_ladder.g_back_bank[*]    1032         0.000       0.018  0.297  0.000  0.000   0.000   0.315
u_ladder.g_read_bank[*]    1032         0.000       0.017  0.286  0.000  0.000   0.000   0.303
u_gate                      993         0.000       0.005  0.236  0.000  0.000   0.000   0.242
(port buffers)              575         0.000       0.000  0.000  0.122  0.000   0.000   0.122
u_regport                   193         0.000       0.000  0.100  0.000  0.000   0.000   0.100
u_store.u_records           570         0.000       0.008  0.062  0.000  0.000   0.000   0.070
(hold repair)              3863         0.000       0.000  0.000  0.068  0.000   0.000   0.068
u_store.u_live             1099         0.000       0.037  0.023  0.000  0.000   0.000   0.060
u_store                      24         0.000       0.000  0.034  0.000  0.000   0.000   0.034
(slew repair)                85         0.000       0.000  0.000  0.026  0.000   0.000   0.026
u_core_rst_sync               2         0.000       0.000  0.002  0.000  0.000   0.000   0.002
(other)                    1450         0.000       0.000  0.000  0.001  0.000   0.000   0.002
u_cfg_rst_sync                2         0.000       0.000  0.000  0.000  0.000   0.000   0.000
(physical)               901251         0.000       0.000  0.000  0.000  0.000   0.000   0.000
=======================  ======  ============  ==========  =====  =====  =====  ======  ======

Largest 15 register groups by flip-flop power
---------------------------------------------

============================  =====  =====  ======
register                      flops  gated      mW
============================  =====  =====  ======
u_ladder.c4_price               512      0  0.5914
u_release.active                334      0  0.3273
u_ingress.u_ack.entry           324      0  0.2958
u_ladder.res_cross_head         160      0  0.1554
u_ladder.res_cross_tail         160      0  0.1550
u_gate.u_release_fifo.head      108      0  0.1015
u_ingress.u_cancel.record_q      70      0  0.0788
u_ingress.u_ack.gw_ack_data      64      0  0.0624
u_state.reg_st_rdata             64      0  0.0620
u_release.bands                  64      0  0.0584
u_ingress.payload_body[1]        58      0  0.0567
u_ingress.payload_body[0]        58      0  0.0560
u_ingress.payload_body[2]        58      0  0.0552
u_ladder.g_back_bank[0].bank    128    128  0.0548
u_ingress.s5                     30      0  0.0506
============================  =====  =====  ======

Clock-gated flip-flops by unit
------------------------------

gated = the CLK pin is reached through a clock gate (ICG). CLK activity = the flops' mean clock-pin toggle rate in the workload, as a share of their clock port's.

=======================  =====  =====  =======  ==============  ========  ==========  ====================================
unit                     flops  gated  gated %  CLK activity %  gated mW  ungated mW                           clock roots
=======================  =====  =====  =======  ==============  ========  ==========  ====================================
u_ingress                 5304   4224     79.6            21.0     0.420       1.186                              clk 5304
u_release                 2504   2004     80.0            20.1     0.052       0.488                              clk 2504
u_store.g_patches[*]      2004   1792     89.4            10.6     0.105       0.214                              clk 2004
u_store.g_bank[*]         1232   1024     83.1            17.7     0.012       0.199                              clk 1232
u_store.u_live            1035   1024     98.9             2.0     0.012       0.011                              clk 1035
u_ladder.g_back_bank[*]   1024   1024    100.0            27.3     0.297       0.000                              clk 1024
u_ladder.g_read_bank[*]   1024   1024    100.0            24.1     0.286       0.000                              clk 1024
u_ladder                  1010      0      0.0           100.0     0.000       1.105                              clk 1010
u_gate                     985    774     78.6            23.5     0.037       0.199                               clk 985
u_store.u_records          558    552     98.9             3.8     0.056       0.006                               clk 558
u_regport                  177      0      0.0           100.0     0.000       0.100                    cfg_clk 85, clk 92
(other)                    100      0      0.0               -     0.000       0.000                         unreached 100
u_state                     75      0      0.0           100.0     0.000       0.073                                clk 75
u_store                     24      0      0.0           100.0     0.000       0.034                                clk 24
u_cfg_rst_sync               2      0      0.0           100.0     0.000       0.000                             cfg_clk 2
u_core_rst_sync              2      0      0.0           100.0     0.000       0.002                                 clk 2
total                    17060  13442     78.8            24.4     1.279       3.618  cfg_clk 87, clk 16873, unreached 100
=======================  =====  =====  =======  ==============  ========  ==========  ====================================

Notes
-----

- cells: clock buffer 1557, clock gate 553, flop 17060, logic 61652, macro 13, physical 901251
- clock trace from clk, cfg_clk on layout/final.v: 1557 buffers/inverters, 503 clock gates, 16973 clock pins of flops and macros reached
- flops whose clock pin the trace does not reach: 100
- clock gates the trace does not reach: 50
- clock nets also reach: nothing else
- against the timer's clock cells in power/clocks.log: 2060 in both, 0 only traced here, 0 only in the timer
