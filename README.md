# Snipefly-TOB

Snipefly-TOB is the conditional-order trigger book of one slice (128 instruments) of an equities venue's matching
ASIC. Market-if-touched and limit-if-touched orders wait on two sorted ladders per instrument, one triggered by a
rising price and one by a falling price. A trade print that touches a level releases its orders in trigger order
and time order, through a gate that parks releases of halted instruments, rejects limit prices outside the
instrument's band, converts MIT to market and LIT to limit, and stamps a sequence number. It is one flat level in
ASAP7 with eleven SRAM macros. The first grade is built for 770 MHz, the second is raised to 800 MHz by timing
ECO rounds on the routed 770 MHz database, and the third to 850 MHz by ECO rounds on the routed 800 MHz one.
Revision 800b adds registers by a functional ECO on the 800 MHz layout, and revision 800c a status bit by a
change of the lower metal layers alone, using spare cells that every layout carries. The 16-level derivative is
the same design at 16 levels per ladder with thirteen macros, built at 770 MHz and raised to 800 MHz by one ECO
round.

<img src="doc/layout.png" width="280" alt="Placed floorplan">

Placed floorplan of the 770 MHz layout: macros in grey, standard cells coloured by unit (ladder blue, order store
orange, ingress green, release sequencer purple, gate red, state port cyan, register port yellow, clock cells
white, unnamed logic grey), brighter where denser, and the 72 spare clusters as magenta squares. `scripts/floorplan_picture.py` draws it from the final DEF
(`make picture`), which also draws the routed layout in `doc/layout_routed.png`.

<img src="doc/layout_l16.png" width="300" alt="Placed floorplan of the 16-level derivative">

The 16-level derivative's 770 MHz layout in the same colours (`make picture-l16`): eight ladder macros in four
facing pairs along the north edge of a 245.97 um core, and 100 spare clusters.

## Status

**Release 1.7, signed off in all seven configurations** in run `release17`: `make signoff THREADS=8` from a
clean checkout of commit `20b05ae` beside the locked limits, whole, in 312 minutes with a memory peak of
29.3 GB of 47.2 GB. It built both products' layouts side by side from the RTL of release 1.7, which mends two
faults that both products carried (lost gateway slots behind the order store's record buffer, and a register
write lost across a core reset), then ran the sign-off command with `--record` on the seven configurations one
at a time, and every own check of both products in a lane beside them (run record *Release 1.7*).

- 770 MHz (`signoff/snipefly_tob.toml`): `SIGNOFF PASS snipefly_tob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`
- 800 MHz (`signoff/snipefly_tob_800.toml`): `SIGNOFF PASS snipefly_tob_800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`
- 850 MHz (`signoff/snipefly_tob_850.toml`): `SIGNOFF PASS snipefly_tob_850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`
- 800b (`signoff/snipefly_tob_800b.toml`): `SIGNOFF PASS snipefly_tob_800b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`
- 800c (`signoff/snipefly_tob_800c.toml`): `SIGNOFF PASS snipefly_tob_800c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`
- 16 levels, 770 MHz (`signoff/snipefly_tob_l16.toml`): `SIGNOFF PASS snipefly_tob_l16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`
- 16 levels, 800 MHz (`signoff/snipefly_tob_l16_800.toml`): `SIGNOFF PASS snipefly_tob_l16_800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`

The derivative is the same RTL at 16 levels per ladder with thirteen macros and ID 0x534E0200 (specification,
16-level derivative), on its 245.97 um core with the ladder row of four facing pairs on the north edge. Every
layout of both products is new, since the RTL changed. Outline, macros, grid, port budgets and pin order are as
in release 1.6, and the pin spans moved with the new netlists (integration notes, Changes since release 1.6).

| configuration | setup at SS | hold at FF | change (against) | SLVT | power at TT | IR drop |
|---|---|---|---|---|---|---|
| 770 MHz | +46.4 ps | +9.7 ps | - | 4.69% | 40.93 mW | 1.65% |
| 800 MHz | +17.1 ps | +9.7 ps | 1 moved, 397 resized (770 MHz) | 4.80% | 41.57 mW | 1.66% |
| 850 MHz | +16.0 ps | +9.7 ps | 9 moved, 1,417 resized (770 MHz) | 4.98% | 42.78 mW | 1.70% |
| 800b | +17.2 ps | +10.0 ps | 484 added, 1 removed, 9 resized (800 MHz) | 4.78% | 41.63 mW | 1.66% |
| 800c | +17.2 ps | +10.0 ps | 0 added, removed, moved or resized, 13 nets rewired (800b) | 4.78% | 41.55 mW | 1.66% |
| 16 levels, 770 MHz | +48.7 ps | +10.1 ps | - | 3.74% | 48.38 mW | 1.55% |
| 16 levels, 800 MHz | +22.0 ps | +10.1 ps | 9 moved, 668 resized (16 levels, 770 MHz) | 3.95% | 49.13 mW | 1.58% |

Changed for chip integration since release 1.6:

- Every netlist and view of both products is new, and the pin spans and clock insertion changed (integration
  notes, Changes since release 1.6).
- The gateway keeps every slot for touched entries and for entries into a nearly full store.
- A register request still high when the core leaves reset is served after it (interface, Resets at the ports).

The run record *Release 1.7* in `runs/` has the two faults, their causes, fixes and bench steps, the checks
restored, the layouts against release 1.6, the trials before the release run and what they changed, the
release run's lanes, time and memory, and what went unchecked. `runs/excerpts/` holds short excerpts of the
seven runs' reports.

Open:

- The store's write queue depth (`QUEUE_DEPTH`, now `LEVELS`) only caps the room that the store reports, and the
  record buffer's share of at most 10 always binds first, so no test can see it mis-sized. The patch slots, which
  do bind, are filled to their depth by a bench step that failed with 12 slots at 16 levels.
- When every free record lies in one record macro, appends whose old tail lies there and cancels whose
  neighbours lie there need three and five accesses of it, so such a stream loses slots (specification,
  Throughput and latency). The bench's full-store step keeps one such append in eight, within that bound.
- A state-word read has no upper bound on its time to `reg_ack` while halts or resumes arrive on `md_state` in
  every slot, since the state port's arbiter gives the sequencer priority (interface, Register port).
- The floorplan options were compared at placement and global route only, not routed or signed off.
- The macros hold their read data through idle cycles since they have clock gates, so the bench would no longer
  see at once a reader that takes macro data a cycle late (design review, C1). No reader does so, which a scratch
  copy with random idle read data and assertions at every reader showed over all 12 bench runs.
- Sizing down was not done. The kit has no smaller drive of a function with the same footprint and pins (apart
  from barred or unused cells), so every resized cell would need its nets routed again, and the logic's
  internal power that sizing acts on is about 0.7 mW.
- Slack through a macro, power and IR drop rest on the macros' typical-only views and stated power, so they are
  estimates. The protocol pipeline model leaves out the state port and halt, park and resume.
- The halt test runs inside the basic bench run, since the sign-off command takes at most 12 runs.
- The fault runs of 800b and 800c and the derivative's step faults use Verilator only.

The RTL was frozen at commit `8bd4c16` and changed after freeze at commit `a79b263` (release 1.1), at commits
`3716a50`, `c1b9c34` and `b942049` (release 1.2), at commit `096a5a7` (release 1.5, the revision cells) and at
commit `32c7930` (the define `TOB_LEVELS`, the product code in ID[15:8] and the order store's queue sizes, for
the 16-level derivative) and at commit `e52e91b` (release 1.7, the fifth record-buffer entry and the register
port's serve of a request held across a core reset).
Release 1.4 changed only assertions in `rtl/` (commit `91278cf`). The revisions' RTL changes are the patches in
`eco/800b/` and `eco/800c/`. The outline is fixed from the 46% starting utilization of the frozen RTL's first
synthesis (specification, RTL freeze).

## Targets and results

Figures are from run `release17` (commit `20b05ae`): each configuration's sign-off run, and the project's own
checks on the same build. The runs and their records are in `runs/`.

| target | limit | 770 MHz | 800 MHz | 850 MHz | 800b | 800c | 16 levels, 770 MHz | 16 levels, 800 MHz |
|---|---|---|---|---|---|---| --- | --- |
| clock `clk` | 1.298 / 1.25 / 1.176 ns | setup +46.4 ps at SS, hold +9.7 ps at FF | setup +17.1 ps, hold +9.7 ps | setup +16.0 ps, hold +9.7 ps | setup +17.2 ps, hold +10.0 ps | setup +17.2 ps, hold +10.0 ps | setup +48.7 ps at SS, hold +10.1 ps at FF | setup +22.0 ps, hold +10.1 ps |
| register-port clock | 10 ns | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes |
| setup / hold uncertainty | 39 ps / 8 ps | as limited (`constraints/func.sdc`) | as limited | as limited (3.3% of the period) | as limited | as limited | as limited | as limited |
| OCV | 5% early and late, 10% on macros | applied | applied | applied | applied | applied | applied | applied |
| port budgets outside the block (gw, md, mc) | 40%, 45%, 50% of the period | 519, 584, 649 ps | 500, 563, 625 ps | 470, 529, 588 ps | 500, 563, 625 ps | 500, 563, 625 ps | 519, 584, 649 ps | 500, 563, 625 ps |
| clock insertion at SS | at most 350 ps | 305.9 ps (`clock-check`), pin at the south-west corner | tree as frozen (`frozen` passes) | 305.9 ps (`clock-check-850`), tree as frozen | 305.8 ps (`clock-check-800b`) with the new sinks | 305.8 ps (`clock-check-800c`) | 296.2 ps (`clock-check-l16`) | 296.2 ps (`clock-check-l16-800`), tree as frozen |
| clock skew | at most 80 ps | 47.8 ps (`clock-check`) | tree as frozen | 47.8 ps | 47.7 ps | 47.7 ps | 47.6 ps | 47.7 ps |
| SLVT share of cells | at most 28% | 4.69% (`vt-check`) | 4.80% (`eco-rounds`) | 4.98% (`eco-rounds`) | 4.78% (`eco-report-800b`) | 4.78% (`eco-report-800c`) | 3.74% (`vt-check-l16`) | 3.95% (`eco-report-l16`) |
| ECO instances added or moved, against 770 MHz | at most 4% | - | 1 of 71,444 (0.00%), 397 resized in place | 9 (0.01%, moved), 1,417 resized | - | - | - | 9 of 78,941 (0.01%, moved by legalization), 668 resized in place |
| functional ECO instances added, removed or moved, against 800 MHz | at most 1% (714) | - | - | - | 485 (484 added, 1 removed, 0 moved, 9 resized) (`goals`) | - | - | - |
| metal-only ECO instances added, removed, moved or resized, against 800b | 0 | - | - | - | - | 0 (0 added, 0 moved, 0 removed, 0 resized) (`goals`), 13 nets rewired, M1 to M4 changed | - | - |
| static IR drop, block from its bumps | at most 3% per rail, and under release 1.1 (2.78%, 2.85%) | 1.65% | 1.66% | 1.70% (goal 2.84%) | 1.66% (goal 2.84%) | 1.66% (goal 2.84%) | 1.55% | 1.58% (goal 2.84%) |
| power at TT (estimate) | at most 54.2 / 55.5 / 55.5 mW | 40.93 mW | 41.57 mW | 42.78 mW | 41.63 mW (goal 55.5 mW) | 41.55 mW (goal 55.5 mW) | 48.38 mW | 49.13 mW (goal 55.5 mW) |
| die area (outline goal) | at most 54,043 um2 (block), 62,646 um2 (derivative) | 54,042 um2 (232.47 um square) | same | same | same | same | 62,645 um2 (250.29 um square) | same |
| utilization at the floorplan | 46% | 46.3% by the floorplan check at global placement (outline fixed at 46.0% at freeze) | same | same | same | same | 46.0% by the floorplan script, 46.6% by the floorplan check at global placement | same |
| signal layers | M1 to M7, M8/M9 power only | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, LVS 7 of 7, 0 router violations | same | same | same | same | 0 markers beyond a stock block's, LVS 7 of 7, 0 router violations | same |
| planned size | about 46,000 cells | 59,865 cells at synthesis (ceiling 92,000) | same | same | 58,834 cells at synthesis of the patched RTL | 59,137 cells at synthesis of the patched RTL | 67,909 cells at synthesis | same |
| spare cells | every standard cell within 20 um of a cluster | 1,046 in 72 clusters, 19.03 um at most (`spare-report`) | the same spares | the same spares | the same spares, 19.03 um at most | the same spares, 3 used | 1,450 in 100 clusters, 17.72 um at most (`spare-report-l16`) | the same spares |
| `events_per_kcycle` | at least 500 | 500 | 500 | 500 | 500 | 500 | 500 | 500 |
| `releases_per_kcycle` | at least 1,000 | 1,000 | 1,000 | 1,000 | 1,000 | 1,000 | 1,000 | 1,000 |
| `print_to_release_cycles` | at most 10 | 10 | 10 | 10 | 10 | 10 | 10 | 10 |
| coverage | 90% of lines and branches | 99.7% lines, 99.4% branches | same bench | same bench | 99.7% lines, 99.4% branches (patched RTL and bench) | 99.7% lines, 99.4% branches (patched RTL and bench) | 99.7% lines, 99.4% branches at 16 levels | same bench |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | same bench | same bench | 30 of 30, 20 of 20 (patched RTL and bench) | 30 of 30, 20 of 20 (patched RTL and bench) | 30 of 30, 20 of 20 at 16 levels | same bench |
| scan chains | every flop on a chain | 15,313 of 15,313 in 8 chains, shift test passes | same chains | same chains | 15,378 of 15,378 in 8 chains, clk chains of 2,185 and 2,181, shift test passes (`scan-check-800b`) | as 800b (`scan-check-800c`) | 17,101 of 17,101 in 8 chains, shift test passes (`scan-check-l16`) | same chains, shift test passes |

Leakage recovery on the 770 MHz layout moved 50,354 logic cells to RVT. The standard cells leak 0.144 mW at TT
(0.091 mW of it in the 3,347 SLVT cells, mostly clock buffers) against the macros' stated 1.418 mW. The 850 MHz
round's swaps bring its cells to 0.147 mW at TT (`make leakage-report` and `leakage-report-850`, run
`release17`).

## Using it

The test command, which CI runs, is

    bash .ci/run

It runs `make ci` (lint, lock, the bench with mutants and coverage through the sign-off command, the 16-level
derivative's lock, design and bench and its step faults, the four-state reset check, the lint and all bench runs
of revisions 800b's and 800c's patched copies, synthesis to global placement with its checks, the early sign-off
of constraints and taps, the equivalence proof of the placed netlist, the floorplan check and its fault case, and
the derivative's synthesis with its macro count, and the unchanged-layout check's fault case) and ends with a
`N passed, N failed` line. The sign-off command's bench, mutants and coverage (`ci-bench`) run in a lane of their
own, the derivative's bench and then 800c's lint and bench in a second, the step faults and then 800b's lint and
bench in a third, and the other steps one after another in a fourth. The derivative's mutants and coverage run
only in its sign-off, since they would take about as long as the block's. Each step writes `build/ci/STEP.log`,
printed when the step ends and followed by its verdict and wall time (`PASS lint 6 s`), and the run ends with
every step's time. Threads are pinned for each step (`CI_THREADS` and `CI_THREADS_STEP` in the `Makefile`), 12
cores at the start. In a clean clone of commit `20b05ae` with an empty HOME, beside the release run's layout
builds, CI gave 18 passed, 0 failed in 772 s, bounded by `ci-bench` (767 s).

- `make final views picture` builds the 770 MHz layout (with its leakage recovery), its GDS and hand-off views
  under `build/views/770`.
- `make eco views-800` runs the 800 MHz ECO rounds on that layout and writes its views under `build/views/800`,
  and `make eco-850 views-850` runs the 850 MHz rounds on the 800 MHz layout and writes `build/views/850`. Each
  round is proved equal to the frozen netlist and to the RTL. Each grade's views are GDS, LEF, Liberty at SS, TT
  and FF, the netlist, SPEF, the SDC of both modes and the pin order.
- `make eco-800b views-800b` applies the patches of `eco/800b/` to a copy under `build/eco800b/src`,
  synthesizes it, runs the functional ECO on the 800 MHz layout, proves the result equal to the patched netlist
  and RTL, reports its footprint and writes `build/views/800b`.
- `make eco-800c views-800c` applies `eco/800c/`'s patches on top of 800b's, synthesizes the copy, rewires the
  routed 800b layout to spare cells and the other revision tie cells, routes only the changed nets below M5,
  proves the result equal to the patched netlist and RTL, reports the spares, nets and masks of the change and
  writes `build/views/800c`.
- `make faults-800b` and `make faults-800c` run each revision's patched bench on its patched RTL, on the RTL
  before the patch and on its planted faults (`eco/*/faults/`), side by side, and fail unless the patched RTL
  passes and every other case fails a run. `make spare-report` lists the spare cells of a layout and checks them
  against the 770 MHz layout.
- `make signoff` builds and signs off all seven configurations (with `--record`). It builds both products'
  layouts side by side, then runs the seven sign-off runs one at a time (770, 800, 850 MHz, 800b, 800c, and the
  derivative at 770 and 800 MHz), since two runs side by side came within 2 GB of the machine's memory. The
  project's own checks run in a second lane beside them (`make own-checks`: floorplan, clock, SLVT, scan and
  four-state checks of every layout, the rounds' and revisions' change reports, the spare-cell reports, the
  outline, pins, macros and special nets of the 800 MHz, 850 MHz and 800b layouts against their starting layouts
  (`unchanged-800`, `unchanged-850`, `unchanged-800b`, with the fault case `unchanged-fault`), the leakage
  reports and the fault runs; `make own-checks-l16` for the derivative, `unchanged-l16-800` among them). A
  failed step is listed in `build/signoff/failed` and the lanes go on. The run logs its memory in
  `build/signoff/memory.csv` and ends with its time and peak.
- `make final-l16 eco-l16 views-l16 views-l16-800` builds the 16-level derivative with the same recipes in
  `build/l16`, from its design description `designs/snipefly_tob_l16.json`: the 770 MHz layout and its views,
  then one 800 MHz ECO round on it. `make own-checks-l16` runs its floorplan, clock, SLVT, spare, scan,
  four-state and change checks and the step faults, and `make picture-l16` draws `doc/layout_l16.png`.
  `make step-faults-l16` plants RTL faults (`tests/faults_l16/`) that the deepest-walk and deep-park steps must
  each catch in their own bench run at 16 levels, and `make floorplan-trial-l16` places the derivative on its
  square core and on a wide core with the ladder row moved east, and reports both. The derivative's sign-off
  configurations are `signoff/snipefly_tob_l16.toml` and `signoff/snipefly_tob_l16_800.toml`.
- `make path-classes` (`scripts/path_classes.tcl`) splits a layout's failing paths at one corner by class, as
  used for the 850 MHz diagnosis (run record *Release 1.3* gives the command).
- `make model` runs the two protocol models (outside CI; needs Debian's `rumur`).
- `make BUILD=build/l16 DESIGN=FILE synth` (and the steps that follow it) builds from another design
  description, such as the 16-level derivative's, in a build folder of its own. The description's top-level
  `"defines"` object (`{"TOB_LEVELS": "16"}`) reaches lint, synthesis, the equivalence reference, the bench, the
  four-state and scan checks and the floorplan check. Without it `TOB_LEVELS` is 12 and the block builds as
  before.

`build/` may be a link to a cache folder; every result is rebuilt from committed files. The faster grades need
no RTL or test change. `eco/800b/` and `eco/800c/` hold the revisions' RTL and bench patches and their planted
faults.

## Tools

The project needs the installed sign-off command `signoff`, which judges every result; its configurations are
`signoff/snipefly_tob.toml` (770 MHz), `signoff/snipefly_tob_800.toml` (800 MHz),
`signoff/snipefly_tob_850.toml` (850 MHz), `signoff/snipefly_tob_800b.toml` and `signoff/snipefly_tob_800c.toml`
(revisions 800b and 800c), and `signoff/snipefly_tob_l16.toml` and `signoff/snipefly_tob_l16_800.toml` (the
16-level derivative at 770 and 800 MHz), all but the first written from it by `scripts/make_grade_configs.py`,
which CI holds them to. Synthesis, placement and routing, simulation and equivalence run on the team's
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
| `flow/` | layout stages from floorplan to GDS, the spare stage, the leakage recovery, the ECO round, the 800b and 800c ECOs and the views |
| `eco/` | revisions 800b's and 800c's RTL and bench patches and their planted faults |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configurations, locked limits, the pending list |
| `doc/` | specification, interface, design review, integration notes, protocol models |
| `runs/` | run table, records and short report excerpts |
| `tools/` | tool recipes, synthesis script and runners |
