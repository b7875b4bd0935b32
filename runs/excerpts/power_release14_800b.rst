Power breakdown of build/signoff/snipefly_tob_800b
==================================================

Written by scripts/power_breakdown.py from the run's power/instances.tsv, report.json and layout/final.v.

Stated macro power from signoff/snipefly_tob_800b.toml: fakeram_256x128 2 mW x 10, fakeram_256x64 1.2 mW x 1

Power by group (mW)
-------------------

clock = clock buffers + clock gates; sequential = flip-flops; combinational = logic and physical cells.

====================  ========  =========  =======  ======
group                 internal  switching  leakage   total
====================  ========  =========  =======  ======
clock                    2.298      2.612    0.103   5.014
sequential               4.341      0.160    0.044   4.545
combinational            0.746      2.105    0.023   2.874
macro (Liberty)          6.323      0.278    1.418   8.019
macro (stated, TOML)         -          -        -  21.200
total                   13.708      5.155    1.589  41.651
====================  ========  =========  =======  ======

Cross-check against report.json (tolerance 0.5%)
-------------------------------------------------

======================  =======  ===========  ==========  =====
figure                     here  report.json  difference  check
======================  =======  ===========  ==========  =====
clock_power_mw           5.0135       5.0135     +0.000%     ok
sequential_power_mw      4.5450       4.5450     +0.000%     ok
combinational_power_mw   2.8741       2.8741     +0.000%     ok
macro_power_mw          29.2185      29.2185     -0.000%     ok
internal_power_mw       13.7076      13.7076     +0.000%     ok
switching_power_mw       5.1551       5.1551     +0.000%     ok
leakage_power_mw         1.5886       1.5886     +0.000%     ok
power_mw                41.6512      41.6512     -0.000%     ok
======================  =======  ===========  ==========  =====

Power by unit and kind (mW)
---------------------------

Units in brackets are top-level cells, named by the flow step that made them. macro = Liberty; stated = [power] macro_mw.

=======================  ======  ============  ==========  =====  =====  =====  ======  ======
unit                      cells  clock buffer  clock gate   flop  logic  macro  stated   total
=======================  ======  ============  ==========  =====  =====  =====  ======  ======
u_ladder.g_macro[*]          12         0.000       0.016  0.000  0.000  6.314  12.000  18.329
u_store.g_bank[*]          1304         0.000       0.047  0.218  0.000  1.189   8.000   9.454
(clock tree)               1362         4.703       0.000  0.000  0.000  0.000   0.000   4.703
u_state                      77         0.000       0.002  0.075  0.000  0.516   1.200   1.793
u_ingress                  5432         0.000       0.072  1.665  0.000  0.000   0.000   1.737
(flattened logic)         40615         0.000       0.000  0.000  1.575  0.000   0.000   1.575
(timing repair)            7088         0.000       0.000  0.000  1.080  0.000   0.000   1.080
u_ladder                    791         0.000       0.000  0.896  0.000  0.000   0.000   0.896
u_release                  1950         0.000       0.003  0.478  0.000  0.000   0.000   0.481
u_store.g_patches[*]       1652         0.000       0.088  0.256  0.000  0.000   0.000   0.343
u_gate                     1027         0.000       0.007  0.247  0.000  0.000   0.000   0.254
u_ladder.g_read_bank[*]     774         0.000       0.013  0.226  0.000  0.000   0.000   0.238
u_ladder.g_back_bank[*]     774         0.000       0.013  0.224  0.000  0.000   0.000   0.237
u_regport                   209         0.000       0.000  0.136  0.000  0.000   0.000   0.136
(port buffers)              576         0.000       0.000  0.000  0.106  0.000   0.000   0.106
(hold repair)              3281         0.000       0.000  0.000  0.097  0.000   0.000   0.097
u_store.u_records           570         0.000       0.009  0.063  0.000  0.000   0.000   0.073
u_store.u_live             1099         0.000       0.042  0.024  0.000  0.000   0.000   0.066
u_store                      24         0.000       0.000  0.034  0.000  0.000   0.000   0.034
(slew repair)                64         0.000       0.000  0.000  0.013  0.000   0.000   0.013
u_core_rst_sync               2         0.000       0.000  0.002  0.000  0.000   0.000   0.002
(other)                     383         0.000       0.000  0.000  0.001  0.000   0.000   0.001
u_cfg_rst_sync                2         0.000       0.000  0.000  0.000  0.000   0.000   0.000
(physical)               781621         0.000       0.000  0.000  0.000  0.000   0.000   0.000
=======================  ======  ============  ==========  =====  =====  =====  ======  ======

Largest 15 register groups by flip-flop power
---------------------------------------------

============================  =====  =====  ======
register                      flops  gated      mW
============================  =====  =====  ======
u_ladder.c4_price               384      0  0.4614
u_ingress.u_ack.entry           324      0  0.3071
u_release.active                254      0  0.2614
u_ladder.res_cross_head         120      0  0.1209
u_ladder.res_cross_tail         120      0  0.1203
u_gate.u_release_fifo.head      108      0  0.1052
u_ingress.u_cancel.record_q      70      0  0.0834
u_ingress.u_ack.gw_ack_data      64      0  0.0648
u_state.reg_st_rdata             64      0  0.0643
u_release.bands                  64      0  0.0606
u_ingress.payload_body[1]        58      0  0.0587
u_ingress.payload_body[0]        58      0  0.0582
u_ingress.payload_body[2]        58      0  0.0575
u_ladder.g_read_bank[0].bank    128    128  0.0486
u_gate.u_reject_fifo.head        50      0  0.0474
============================  =====  =====  ======

Clock-gated flip-flops by unit
------------------------------

gated = the CLK pin is reached through a clock gate (ICG). CLK activity = the flops' mean clock-pin toggle rate in the workload, as a share of their clock port's.

=======================  =====  =====  =======  ==============  ========  ==========  =====================
unit                     flops  gated  gated %  CLK activity %  gated mW  ungated mW            clock roots
=======================  =====  =====  =======  ==============  ========  ==========  =====================
u_ingress                 5304   4224     79.6            21.0     0.444       1.221               clk 5304
u_release                 1944   1524     78.4            21.7     0.051       0.427               clk 1944
u_store.g_patches[*]      1508   1344     89.1            10.9     0.083       0.172               clk 1508
u_store.g_bank[*]         1232   1024     83.1            17.7     0.013       0.205               clk 1232
u_store.u_live            1035   1024     98.9             2.0     0.013       0.011               clk 1035
u_gate                    1018    806     79.2            23.0     0.041       0.207               clk 1018
u_ladder                   790      0      0.0           100.0     0.000       0.896                clk 790
u_ladder.g_back_bank[*]    768    768    100.0            27.1     0.224       0.000                clk 768
u_ladder.g_read_bank[*]    768    768    100.0            23.9     0.226       0.000                clk 768
u_store.u_records          558    552     98.9             3.7     0.057       0.006                clk 558
u_regport                  209      0      0.0           100.0     0.000       0.136    cfg_clk 85, clk 124
u_state                     75      0      0.0           100.0     0.000       0.075                 clk 75
u_store                     24      0      0.0           100.0     0.000       0.034                 clk 24
u_cfg_rst_sync               2      0      0.0           100.0     0.000       0.000              cfg_clk 2
u_core_rst_sync              2      0      0.0           100.0     0.000       0.002                  clk 2
total                    15237  12034     79.0            24.2     1.151       3.394  cfg_clk 87, clk 15150
=======================  =====  =====  =======  ==============  ========  ==========  =====================

Notes
-----

- cells: clock buffer 1362, clock gate 450, flop 15237, logic 52008, macro 11, physical 781621
- clock trace from clk, cfg_clk on layout/final.v: 1362 buffers/inverters, 450 clock gates, 15248 clock pins of flops and macros reached
- flops whose clock pin the trace does not reach: 0
- clock gates the trace does not reach: 0
- clock nets also reach: nothing else
- against the timer's clock cells in power/clocks.log: 1812 in both, 0 only traced here, 0 only in the timer
