# Snipefly-TOB

Snipefly-TOB is the conditional-order trigger book of one slice (128 instruments) of an equities venue's matching
ASIC. Market-if-touched and limit-if-touched orders wait on two sorted ladders per instrument, one triggered by a
rising price and one by a falling price. A trade print that touches a level releases its orders in trigger order
and time order, through a gate that parks releases of halted instruments, rejects limit prices outside the
instrument's band, converts MIT to market and LIT to limit, and stamps a sequence number. It is one flat level in
ASAP7 with eleven SRAM macros. The first grade is built for 770 MHz, the second is raised to 800 MHz by timing
ECO rounds on the routed 770 MHz database, and the third to 850 MHz by ECO rounds on the routed 800 MHz one.

<img src="doc/layout.png" width="280" alt="Placed floorplan">

Placed floorplan of the 770 MHz layout: macros in grey, standard cells coloured by unit (ladder blue, order store
orange, ingress green, release sequencer purple, gate red, state port cyan, register port yellow, clock cells
white, unnamed logic grey), brighter where denser. `scripts/floorplan_picture.py` draws it from the final DEF
(`make picture`), which also draws the routed layout in `doc/layout_routed.png`.

## Status

**Release 1.4, signed off at all three clocks and in revision 800b** in run `release14`: one `make signoff
THREADS=8` from a clean checkout of commit `508c012` beside the locked limits, which rebuilt the three grades
(770 MHz from the RTL, 800 MHz by its round on the 770 MHz layout, 850 MHz by its round on the 800 MHz layout)
and revision 800b by its functional ECO on the 800 MHz layout, ran the sign-off command with `--record` on the
four configurations, then the project's own checks (all pass).
Make exited 0 after 262 minutes. The 770, 800 and 850 MHz figures equal release 1.3's.

- 770 MHz (`signoff/snipefly_tob.toml`): `SIGNOFF PASS snipefly_tob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`
- 800 MHz (`signoff/snipefly_tob_800.toml`): `SIGNOFF PASS snipefly_tob_800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`
- 850 MHz (`signoff/snipefly_tob_850.toml`): `SIGNOFF PASS snipefly_tob_850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`
- 800b (`signoff/snipefly_tob_800b.toml`): `SIGNOFF PASS snipefly_tob_800b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`

Revision 800b makes SEQUENCE writable, so that a standby slice can start at the sequence number that the
matching core last saw, and gives RELEASES its own counter (interface, Registers; specification, Functional ECO).
It is a functional ECO on the routed 800 MHz database. The RTL and bench changes are patches in `eco/800b/`,
which make applies to a copy under `build/`, so the released RTL, scripts and layouts of the three grades rebuild
unchanged. `make eco-800b` synthesizes the patched copy with the frozen script, copies the cones of the new
registers from that netlist into the routed database, patches `seq_next` and the read multiplexer at their
changed terms, hangs the new flip-flops on existing leaf nets and one chain, repairs timing and routes the
changed nets again. The result is proved equal to the patched netlist and to the patched RTL.

| revision | setup at SS | hold at FF | ECO cells (against) | SLVT | power at TT | IR drop |
|---|---|---|---|---|---|---|
| 770 MHz | +51.4 ps | +10.8 ps | - | 4.67% | 40.95 mW | 1.73% |
| 800 MHz | +17.1 ps | +10.8 ps | 0 moved or added, 393 resized (770 MHz) | 4.75% | 41.59 mW | 1.77% |
| 850 MHz | +16.3 ps | +10.7 ps | 22 moved, 1,972 resized (770 MHz) | 5.19% | 42.81 mW | 1.83% |
| 800b | +14.9 ps | +10.8 ps | 470 added, 2 moved, 5 resized (800 MHz) | 4.72% | 41.65 mW | 1.77% |

Changed for chip integration since release 1.3:

- Revision 800b, with its own hand-off views (`make views-800b`). Its pins, port budgets, outline, macros, grid
  and clock tree are the 800 MHz grade's, and its insertion at the latest sink is 302.8 ps at SS. Scan chain 0
  is 65 flip-flops longer.
- The 770, 800 and 850 MHz grades do not change. Their netlists equal release 1.3's.

Also in this release, on review findings of release 1.3: the store run cancels one order in each of the 64
live-bit rows twice, and the mutation check now catches mutant 97 (control mutants 20 of 20), so its pending row
is gone (design review C3). Every assertion judges state only after the first reset, so all 12 bench runs pass
from an all-ones start, and synthesis gives release 1.3's netlist byte for byte (design review C4).

The run record *Release 1.4* in `runs/` has the change, its footprint, the trials, what failed and what went
unchecked, and `runs/excerpts/` short excerpts of the four runs' reports.

Open:

- One mutant survives the sign-off mutation run, listed in `signoff/pending`. It makes the ack merge prefer other
  acks over a band reject, whose order the interface leaves free (interface, Where requests meet).
- In revision 800b the ID register reads as in the 800 MHz grade, so software can tell the revisions apart only
  by writing SEQUENCE and reading it back.
- Scan chain 0 of revision 800b is 65 flip-flops longer than the others, where the specification's chains are
  equal within six (specification, Scan and Functional ECO).
- The macros hold their read data through idle cycles since they have clock gates, so the bench would no longer
  see at once a reader that takes macro data a cycle late (design review, C1). No reader does so, which a scratch
  copy with random idle read data and assertions at every reader showed over all 12 bench runs.
- Sizing down was not done. The kit has no smaller drive of a function with the same footprint and pins (apart
  from barred or unused cells), so every resized cell would need its nets routed again, and the logic's
  internal power that sizing acts on is about 0.7 mW.
- Slack through a macro, power and IR drop rest on the macros' typical-only views and stated power, so they are
  estimates. The protocol pipeline model leaves out the state port and halt, park and resume.
- The halt test runs inside the basic bench run, since the sign-off command takes at most 12 runs.
- CI passes but took 1,444 s in release 1.4, over its 20-minute aim (run record *Release 1.4*, CI).

The RTL was frozen at commit `8bd4c16` and changed after freeze at commit `a79b263` (release 1.1) and at commits
`3716a50`, `c1b9c34` and `b942049` (release 1.2). Release 1.4 changes only assertions in `rtl/` (commit
`91278cf`), and revision 800b's RTL change is the patch `eco/800b/rtl.patch`. The outline is fixed from the 46%
starting utilization of the frozen RTL's first synthesis (specification, RTL freeze).

## Targets and results

Figures are from run `release14` (commit `508c012`): each revision's configuration, and the project's own checks
on the same build. The runs and their records are in `runs/`.

| target | limit | 770 MHz | 800 MHz | 850 MHz | 800b |
|---|---|---|---|---|---|
| clock `clk` | 1.298 / 1.25 / 1.176 ns | setup +51.4 ps at SS, hold +10.8 ps at FF | setup +17.1 ps, hold +10.8 ps | setup +16.3 ps, hold +10.7 ps | setup +14.9 ps, hold +10.8 ps |
| register-port clock | 10 ns | met in both modes | met in both modes | met in both modes | met in both modes |
| setup / hold uncertainty | 39 ps / 8 ps | as limited (`constraints/func.sdc`) | as limited | as limited (3.3% of the period) | as limited |
| OCV | 5% early and late, 10% on macros | applied | applied | applied | applied |
| port budgets outside the block (gw, md, mc) | 40%, 45%, 50% of the period | 519, 584, 649 ps | 500, 563, 625 ps | 470, 529, 588 ps | 500, 563, 625 ps |
| clock insertion at SS | at most 350 ps | 302.8 ps (`clock-check`), pin at the south-west corner | tree as frozen (`frozen` passes) | 302.9 ps (`clock-check-850`), tree as frozen | 302.8 ps (`clock-check-800b`) with the new sinks |
| clock skew | at most 80 ps | 41.2 ps (`clock-check`) | tree as frozen | 41.2 ps | 41.2 ps |
| SLVT share of cells | at most 28% | 4.67% (`vt-check`) | 4.75% (`eco-rounds`) | 5.19% (`eco-rounds`) | 4.72% (`eco-report-800b`) |
| ECO instances added or moved, against 770 MHz | at most 4% | - | 0 of 68,587 (0.00%), 393 resized in place | 22 (0.03%), 1,972 resized | - |
| functional ECO instances added, removed or moved, against 800 MHz | at most 1% (686) | - | - | - | 472 (470 added, 2 moved), 5 resized (`eco-report-800b`, `goals`) |
| static IR drop, block from its bumps | at most 3% per rail, and under release 1.1 (2.78%, 2.85%) | 1.73% | 1.77% | 1.83% (goal 2.84%) | 1.77% (goal 2.84%) |
| power at TT (estimate) | at most 54.2 / 55.5 / 55.5 mW | 40.95 mW | 41.59 mW | 42.81 mW | 41.65 mW (goal 55.5 mW) |
| die area (outline goal) | at most 54,043 um2 | 54,042 um2 (232.47 um square) | same | same | same |
| utilization at the floorplan | 46% | 46.0% by the floorplan check (outline fixed at 46.0% at freeze) | same | same | same |
| signal layers | M1 to M7, M8/M9 power only | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, LVS 7 of 7, 0 router violations | same | same | same |
| planned size | about 46,000 cells | 57,978 cells at synthesis (ceiling 92,000) | same | same | 60,330 cells at synthesis of the patched RTL |
| `events_per_kcycle` | at least 500 | 500 | 500 | 500 | 500 |
| `releases_per_kcycle` | at least 1,000 | 1,000 | 1,000 | 1,000 | 1,000 |
| `print_to_release_cycles` | at most 10 | 10 | 10 | 10 | 10 |
| coverage | 90% of lines and branches | 99.7% lines, 99.4% branches | same bench | same bench | 99.7% lines, 99.4% branches (patched RTL and bench) |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (the survivor listed in `signoff/pending`) | same bench | same bench | 29 of 30, 20 of 20 (patched RTL and bench) |
| scan chains | every flop on a chain | 15,172 of 15,172 in 8 chains, shift test passes | same chains | same chains | 15,237 of 15,237 in 8 chains (chain 0 is 65 longer), shift test passes (`scan-check-800b`) |

Leakage recovery on the 770 MHz layout moved 48,328 logic cells to RVT. The standard cells leak 0.140 mW at TT
(0.088 mW of it in the 3,206 SLVT cells, mostly clock buffers) against the macros' stated 1.418 mW. The ECO rounds
of the two faster grades brought 1,708 of them back to LVT or SLVT, and the 850 MHz cells leak 0.145 mW at TT (`make leakage-report` and
`leakage-report-850`, run record *Release 1.3*).

## Using it

The test command, which CI runs, is

    bash .ci/run

It runs `make ci` (lint, lock, the bench with mutants and coverage through the sign-off command, the four-state
reset check, the lint and all bench runs of revision 800b's patched copy, synthesis to global placement with its
checks, the early sign-off of constraints and taps, the equivalence proof of the placed netlist and the floorplan
check) and ends with a `N passed, N failed` line. The sign-off command's bench, mutants and coverage (`ci-bench`)
run in a lane of their own beside the other steps, which run one after another. Each step writes
`build/ci/STEP.log`, printed when the step ends and followed by its verdict and wall time (`PASS lint 6 s`), and
the run ends with every step's time. Threads are pinned for each step (`CI_THREADS` and `CI_THREADS_STEP` in the
`Makefile`), about 6 cores in all. In a clean clone of commit `771e896`, CI took 542 s (release 1.4: 1,444 s;
release 1.3: 735 s), bounded by `ci-bench` (539 s) with the other lane done after about 430 s. Most of release
1.4's rise was the build of revision 800b's bench, whose main initial block g++ took over 12 minutes to optimize;
the bench runner now builds it unoptimized, in about a minute.

- `make final views picture` builds the 770 MHz layout (with its leakage recovery), its GDS and hand-off views
  under `build/views/770`.
- `make eco views-800` runs the 800 MHz ECO rounds on that layout and writes its views under `build/views/800`,
  and `make eco-850 views-850` runs the 850 MHz rounds on the 800 MHz layout and writes `build/views/850`. Each
  round is proved equal to the frozen netlist and to the RTL. Each grade's views are GDS, LEF, Liberty at SS, TT
  and FF, the netlist, SPEF, the SDC of both modes and the pin order.
- `make eco-800b views-800b` applies the patches of `eco/800b/` to a copy under `build/eco800b/src`,
  synthesizes it, runs the functional ECO on the 800 MHz layout, proves the result equal to the patched netlist
  and RTL, reports its footprint and writes `build/views/800b`. `make faults-800b` runs the patched bench on
  the patched RTL, the unpatched RTL and five planted faults (`eco/800b/faults/`), and fails unless each of the
  latter fails a run.
- `make signoff` rebuilds the three grades and revision 800b, runs the sign-off command on the four
  configurations with `--record`, then the project's own checks (`floorplan-check`, `clock-check`,
  `clock-check-850` and `clock-check-800b`, `vt-check`, `scan-check` and `scan-check-800b`, `xcheck` and
  `xcheck-800b`, `eco-rounds`, `eco-report-800b`, `unchanged-800b`, `leakage-report` and `leakage-report-850`,
  `faults-800b`).
- `make path-classes` (`scripts/path_classes.tcl`) splits a layout's failing paths at one corner by class, as
  used for the 850 MHz diagnosis (run record *Release 1.3* gives the command).
- `make model` runs the two protocol models (outside CI; needs Debian's `rumur`).

`build/` may be a link to a cache folder; every result is rebuilt from committed files. The faster grades need
no RTL or test change. `eco/800b/` holds revision 800b's RTL and bench patches and its planted faults.

## Tools

The project needs the installed sign-off command `signoff`, which judges every result; its configurations are
`signoff/snipefly_tob.toml` (770 MHz), `signoff/snipefly_tob_800.toml` (800 MHz),
`signoff/snipefly_tob_850.toml` (850 MHz) and `signoff/snipefly_tob_800b.toml` (revision 800b), the last three
written from the first by `scripts/make_grade_configs.py`, which CI holds them to. Synthesis, placement and routing, simulation and equivalence run on the team's
tools, which the README in `tools/` lists with their versions and steps; everything that names them stays in
`tools/`. KLayout merges the GDS, OpenROAD draws the routed picture and reports leakage, Verilator and Yosys
lint, and rumur runs the protocol models. The macros are the kit's fakeram views with our own behavioural models
in `models/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tob_pkg.sv` holds sizes, fields and codes |
| `tb/` | the self-checking testbench and reference model, the four-state reset bench, the scan bench |
| `model/` | protocol models of the messages and of the pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | layout stages from floorplan to GDS, the leakage recovery, the ECO round, the 800b ECO and the views |
| `eco/` | revision 800b's RTL and bench patches and its planted faults |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configurations, locked limits, the pending list |
| `doc/` | specification, interface, design review, integration notes, protocol models |
| `runs/` | run table, records and short report excerpts |
| `tools/` | tool recipes, synthesis script and runners |
