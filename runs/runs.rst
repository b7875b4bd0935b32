Runs
====

One row for each run that decided something; the records beside this table give the paths, causes and fixes.
WNS and hold are at SS and FF at 1.298 ns unless a period is named; area is standard-cell area without macros.

=========================== ============= ========= ========= ========= ========== ========= =========== ===============
run                         stage reached WNS (ps)  TNS       hold (ps) overflow   DRC       area (um2)  record
=========================== ============= ========= ========= ========= ========== ========= =========== ===============
first synthesis, 16 levels  synthesis     est. +9   -         -         -          -         11,846      001
trial synthesis, 12 levels  synthesis     est. +2   -         -         -          -         7,949       001
clock r0 (16 levels)        CTS           -1.3      -3.2      +2.4      -          -         -           002
clock r4 (16 levels)        CTS           +47.4     0         +16.5     -          -         -           002
pass 1                      CTS           +150      -         +16.7     -          -         -           003
pass 3                      finish        +169      0         +5.4      0          0         -           003
pass 6                      views         +151      0         +0.8      0          0         -           003
pass 7                      views         +172      0         +5.9      0          0         10,271      003
full1                       sign-off      +162.7    0         +0.9      0          102 (M4)  11,616      004
full2                       sign-off      +162.7    0         +0.9      0          0         11,616      005
ECO round 1 at 1.25 ns      ECO           +104.3    0         +1.0      0          0         11,616      005
full800 (1.25 ns)           sign-off      +114.7    0         +0.9      0          0         11,616      005
close1                      sign-off      +47.2     0         +10.1     0          0         11,556      006
before_recovery             power only    -         -         -         -          -         -           006
close2                      sign-off      +46.9     0         +10.1     0          0         11,556      006
ECO dry run at 1.25 ns      ECO           +10.0     0         +10.3     0          0         -           006
close2_800 (1.25 ns)        sign-off      +17.9     0         +10.1     0          0         11,556      007
release1, 770 MHz           sign-off      +46.9     0         +10.1     0          0         11,556      008
release1, 800 MHz (1.25 ns) sign-off      +17.9     0         +10.1     0          0         11,556      008
trial770                    sign-off part +49.7     0         +10.1     0          0         11,473      009
release11 770 MHz           sign-off      +41.9     0         +10.2     0          0         11,431      009
release11 800 MHz (1.25 ns) sign-off      +16.7     0         +10.2     0          0         11,432      009
macro-gates                 power, IR     -         -         -         -          -         -           010
register-gates              power, IR     -         -         -         -          -         -           010
trial_mut                   bench part    -         -         -         -          -         -           010
release12 770 MHz           sign-off      +51.4     0         +10.8     0          0         11,316      010
release12 800 MHz (1.25 ns) sign-off      +17.1     0         +10.8     0          0         11,316      010
diag850 (1.176 ns)          timing only   -56.9     -61.4 ns  +10.8     -          -         11,316      011
ECO round 1 at 1.176 ns     ECO           +9.9      0         +10.9     0          0         -           011
r1_850 (1.176 ns)           timing only   +16.3     0         +10.7     -          -         11,317      011
pw850                       power, IR     -         -         -         -          -         -           011
release13 770 MHz           sign-off      +51.4     0         +10.8     0          0         11,316      011
release13 800 MHz (1.25 ns) sign-off      +17.1     0         +10.8     0          0         11,316      011
release13 850 MHz (1.176)   sign-off      +16.3     0         +10.7     0          0         11,317      011
so800b_a (800b, 1.25 ns)    sign-off part +15.7     0         +10.8     0          0         11,374      012
so800b_b (800b, 1.25 ns)    sign-off      +14.9     0         +10.8     0          0         11,376      012
release14 770 MHz           sign-off      +51.4     0         +10.8     0          0         11,316      012
release14 800 MHz (1.25 ns) sign-off      +17.1     0         +10.8     0          0         11,316      012
release14 850 MHz (1.176)   sign-off      +16.3     0         +10.7     0          0         11,317      012
release14 800b (1.25 ns)    sign-off      +14.9     0         +10.8     0          0         11,376      012
release15 770 MHz           sign-off      +41.3     0         +9.2      0          0         11,477      013
release15 800 MHz (1.25 ns) sign-off      +12.6     0         +9.3      0          0         11,477      013
release15 850 MHz (1.176)   sign-off      +32.2     0         +9.3      0          0         11,633      013
release15 800b (1.25 ns)    sign-off      +7.4      0         +10.5     0          0         11,542      013
release15 800c (1.25 ns)    sign-off      +7.4      0         +10.5     0          0         11,542      013
faults 800c, 10 cases       bench         -         -         -         -          -         -           014
chain cut check, 800b       scan chains   -         -         -         -          -         -           014
trial S, 16 levels          placement     +46.0     0         -         49         -         -           015
trial W, 16 levels          placement     +44.7     0         -         1,532      -         -           015
pre_l16 (16 levels)         sign-off      +52.1     0         +10.1     0          0         13,081      015
pre_l16_800 (1.25 ns)       killed (OOM)  -         -         -         -          -         -           015
release16 770 MHz           sign-off      +41.3     0         +9.2      0          0         11,477      015
release16 800 MHz (1.25 ns) sign-off      +12.6     0         +9.3      0          0         11,477      015
release16 850 MHz (1.176)   sign-off      +32.2     0         +9.3      0          0         11,633      015
release16 800b (1.25 ns)    sign-off      +7.4      0         +10.5     0          0         11,542      015
release16 800c (1.25 ns)    sign-off      +7.4      0         +10.5     0          0         11,542      015
release16 l16 770 MHz       sign-off      +52.1     0         +10.1     0          0         13,081      015
release16 l16 800 MHz       sign-off      +22.6     0         +10.1     0          0         13,081      015
l16_trial S, 16 levels      global route  +140.6    0         -         109        -         -           015
l16_trial W, 16 levels      global route  +70.8     0         -         287        -         -           015
release16_2 770 MHz         sign-off      +41.3     0         +9.2      0          0         11,477      015
release16_2 l16 770 MHz     sign-off      +52.1     0         +10.1     0          0         13,081      015
release16_2 l16 800 MHz     killed (OOM)  -         -         -         -          -         -           015
release16_2 800 MHz (1.25)  sign-off      +12.6     0         +9.3      0          0         11,477      015
release16_2 800c (1.25 ns)  sign-off      +7.4      0         +10.5     0          0         11,542      015
release16_2 850 MHz (1.176) stopped       -         -         -         -          -         -           015
trial_l16 (working tree)    sign-off part -         -         -         0          0         -           016
trial_cibench               bench part    -         -         -         -          -         -           016
trial_800b_gs               gatesim only  -         -         -         -          -         -           016
release17 770 MHz           sign-off      +46.4     0         +9.7      0          0         11,605      016
release17 800 MHz (1.25 ns) sign-off      +17.1     0         +9.7      0          0         11,605      016
release17 850 MHz (1.176)   sign-off      +16.0     0         +9.7      0          0         11,605      016
release17 800b (1.25 ns)    sign-off      +17.2     0         +10.0     0          0         11,668      016
release17 800c (1.25 ns)    sign-off      +17.2     0         +10.0     0          0         11,668      016
release17 l16 770 MHz       sign-off      +48.7     0         +10.1     0          0         13,006      016
release17 l16 800 MHz       sign-off      +22.0     0         +10.1     0          0         13,006      016
=========================== ============= ========= ========= ========= ========== ========= =========== ===============

``signoff.csv`` beside this table is written by ``signoff run --record`` (last by the release run), and the
sign-off command holds later runs to it. The record column names the run record by its number in this folder.
``excerpts/`` holds short excerpts of the release runs' timing and IR reports, written by
``scripts/signoff_excerpts.py``, the power breakdowns of ``release11``, ``release12`` and the 850 MHz grade of
``release13``, revision 800b of ``release14``, revision 800c of ``release15`` and the 16-level derivative at 770 MHz
of ``release16``, written by ``scripts/power_breakdown.py``, and the activity
probe's output (``tools/activity_probe.sh``) at seed 7 on the RTL of releases 1.1 and 1.2 (releases 1.3 and 1.4
have the same synthesized RTL).
