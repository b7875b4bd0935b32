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

**Release 1.6, signed off in all seven configurations** in run `release16`: `make signoff THREADS=8` from a
clean checkout of commit `95d2766` beside the locked limits, whole, in 191 minutes with a memory peak of
44.9 of 47.2 GB. It built the block's three grades and revisions 800b and 800c as in release 1.5, and the 16-level
derivative at 770 MHz from the RTL and at 800 MHz by one ECO round on its routed layout, ran the sign-off command
with `--record` on the seven configurations in two lanes and every own check of both products (run record
*Release 1.6*).

A second `make signoff` at commit `7195ef2` (run `release16_2`), whose changes since `95d2766` touch no layout
or sign-off input, was not whole. The kernel killed the derivative's 800 MHz run for memory (46.0 of 47.2 GB)
while the block's 800 MHz run was beside it. The 770 MHz runs of both products and the block's 800 MHz and 800c
runs passed with the figures of `release16`, and the run was stopped at 215 minutes, before its 850 MHz and 800b
runs and own checks had finished.

- 770 MHz (`signoff/snipefly_tob.toml`): `SIGNOFF PASS snipefly_tob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`
- 800 MHz (`signoff/snipefly_tob_800.toml`): `SIGNOFF PASS snipefly_tob_800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`
- 850 MHz (`signoff/snipefly_tob_850.toml`): `SIGNOFF PASS snipefly_tob_850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`
- 800b (`signoff/snipefly_tob_800b.toml`): `SIGNOFF PASS snipefly_tob_800b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`
- 800c (`signoff/snipefly_tob_800c.toml`): `SIGNOFF PASS snipefly_tob_800c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`
- 16 levels, 770 MHz (`signoff/snipefly_tob_l16.toml`): `SIGNOFF PASS snipefly_tob_l16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`
- 16 levels, 800 MHz (`signoff/snipefly_tob_l16_800.toml`): `SIGNOFF PASS snipefly_tob_l16_800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`

The derivative is the same RTL at 16 levels per ladder with thirteen macros and ID 0x534E0200 (specification,
16-level derivative). Its core is 245.97 um square, fixed from its own first synthesis at 46% (67,297 cells), with
the ladder row of four facing pairs centred on the north edge, chosen over a wide core at trial placement. The
block's five layouts are byte for byte those of release 1.5, since its netlists are proved equal to release
1.5's and no fix of this release changes them.

| configuration | setup at SS | hold at FF | change (against) | SLVT | power at TT | IR drop |
|---|---|---|---|---|---|---|
| 770 MHz | +41.3 ps | +9.2 ps | - | 3.78% | 40.90 mW | 1.76% |
| 800 MHz | +12.6 ps | +9.3 ps | 2 moved, 371 resized (770 MHz) | 3.90% | 41.54 mW | 1.80% |
| 850 MHz | +32.2 ps | +9.3 ps | 1,399 added, 504 moved, 6,628 resized (770 MHz) | 9.71% | 42.93 mW | 1.87% |
| 800b | +7.4 ps | +10.5 ps | 500 added, 1 moved, 13 resized (800 MHz) | 3.88% | 41.61 mW | 1.80% |
| 800c | +7.4 ps | +10.5 ps | 0 added, removed, moved or resized, 13 nets rewired (800b) | 3.88% | 41.53 mW | 1.79% |
| 16 levels, 770 MHz | +52.1 ps | +10.1 ps | - | 4.62% | 48.46 mW | 1.48% |
| 16 levels, 800 MHz | +22.6 ps | +10.1 ps | 9 moved, 521 resized (16 levels, 770 MHz) | 4.72% | 49.21 mW | 1.50% |

Changed for chip integration since release 1.5:

- The 16-level derivative and its views (`make views-l16 views-l16-800`) are new: outline, pin spans, bumps and
  chains in the integration notes (16-level derivative).
- ID[15:8] is a product code, 0x01 for the block (ID unchanged at 0x534E0100) and 0x02 for the derivative.
- The block's views are as in release 1.5.

The run record *Release 1.6* in `runs/` has the derivative's synthesis, outline, floorplan options, layout,
clock, ECO round and sign-off, the block against release 1.5, the findings of the review of release 1.5, the
release run's lanes, time and memory, what failed and what went unchecked, and `runs/excerpts/` short excerpts
of the seven runs' reports.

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

Figures are from run `release16` (commit `95d2766`): each configuration's sign-off run, and the project's own
checks on the same build. The block's figures are release 1.5's, since its layouts are the same. The runs and their records are in `runs/`.

| target | limit | 770 MHz | 800 MHz | 850 MHz | 800b | 800c | 16 levels, 770 MHz | 16 levels, 800 MHz |
|---|---|---|---|---|---|---| --- | --- |
| clock `clk` | 1.298 / 1.25 / 1.176 ns | setup +41.3 ps at SS, hold +9.2 ps at FF | setup +12.6 ps, hold +9.3 ps | setup +32.2 ps, hold +9.3 ps | setup +7.4 ps, hold +10.5 ps | setup +7.4 ps, hold +10.5 ps | setup +52.1 ps at SS, hold +10.1 ps at FF | setup +22.6 ps, hold +10.1 ps |
| register-port clock | 10 ns | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes |
| setup / hold uncertainty | 39 ps / 8 ps | as limited (`constraints/func.sdc`) | as limited | as limited (3.3% of the period) | as limited | as limited | as limited | as limited |
| OCV | 5% early and late, 10% on macros | applied | applied | applied | applied | applied | applied | applied |
| port budgets outside the block (gw, md, mc) | 40%, 45%, 50% of the period | 519, 584, 649 ps | 500, 563, 625 ps | 470, 529, 588 ps | 500, 563, 625 ps | 500, 563, 625 ps | 519, 584, 649 ps | 500, 563, 625 ps |
| clock insertion at SS | at most 350 ps | 316.3 ps (`clock-check`), pin at the south-west corner | tree as frozen (`frozen` passes) | 316.7 ps (`clock-check-850`), tree as frozen | 316.4 ps (`clock-check-800b`) with the new sinks | 316.4 ps (`clock-check-800c`) | 308.1 ps (`clock-check-l16`) | 308.1 ps (`clock-check-l16-800`), tree as frozen |
| clock skew | at most 80 ps | 41.9 ps (`clock-check`) | tree as frozen | 42.1 ps | 42.0 ps | 42.0 ps | 45.0 ps | 45.0 ps |
| SLVT share of cells | at most 28% | 3.78% (`vt-check`) | 3.90% (`eco-rounds`) | 9.71% (`eco-rounds`) | 3.88% (`eco-report-800b`) | 3.88% (`eco-report-800c`) | 4.62% (`vt-check-l16`) | 4.72% (`eco-report-l16`) |
| ECO instances added or moved, against 770 MHz | at most 4% | - | 2 of 70,206 (0.00%), 371 resized in place | 1,903 (2.71%: 1,399 added, 504 moved), 6,628 resized | - | - | - | 9 of 80,835 (0.01%, moved by legalization), 521 resized in place |
| functional ECO instances added, removed or moved, against 800 MHz | at most 1% (686) | - | - | - | 501 (500 added, 1 moved, 0 removed, 13 resized) (`goals`) | - | - | - |
| metal-only ECO instances added, removed, moved or resized, against 800b | 0 | - | - | - | - | 0 (0 added, 0 moved, 0 removed, 0 resized) (`goals`), 13 nets rewired, M1 to M4 changed | - | - |
| static IR drop, block from its bumps | at most 3% per rail, and under release 1.1 (2.78%, 2.85%) | 1.76% | 1.80% | 1.87% (goal 2.84%) | 1.80% (goal 2.84%) | 1.79% (goal 2.84%) | 1.48% | 1.50% (goal 2.84%) |
| power at TT (estimate) | at most 54.2 / 55.5 / 55.5 mW | 40.90 mW | 41.54 mW | 42.93 mW | 41.61 mW (goal 55.5 mW) | 41.53 mW (goal 55.5 mW) | 48.46 mW | 49.21 mW (goal 55.5 mW) |
| die area (outline goal) | at most 54,043 um2 | 54,042 um2 (232.47 um square) | same | same | same | same | 62,645 um2 (250.29 um square), no goal in the derivative's limits | same |
| utilization at the floorplan | 46% | 46.0% by the floorplan check (outline fixed at 46.0% at freeze) | same | same | same | same | 46.0% by the floorplan script, 46.4% by the floorplan check at global placement | same |
| signal layers | M1 to M7, M8/M9 power only | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, LVS 7 of 7, 0 router violations | same | same | same | same | 0 markers beyond a stock block's, LVS 7 of 7, 0 router violations | same |
| planned size | about 46,000 cells | 58,373 cells at synthesis (ceiling 92,000) | same | same | 58,381 cells at synthesis of the patched RTL | 58,382 cells at synthesis of the patched RTL | 67,284 cells at synthesis | same |
| spare cells | every standard cell within 20 um of a cluster | 1,046 in 72 clusters, 18.36 um at most (`spare-report`) | the same spares | the same spares | the same spares, 18.67 um at most | the same spares, 3 used | 1,450 in 100 clusters, 17.68 um at most (`spare-report-l16`) | the same spares |
| `events_per_kcycle` | at least 500 | 500 | 500 | 500 | 500 | 500 | 500 | 500 |
| `releases_per_kcycle` | at least 1,000 | 1,000 | 1,000 | 1,000 | 1,000 | 1,000 | 1,000 | 1,000 |
| `print_to_release_cycles` | at most 10 | 10 | 10 | 10 | 10 | 10 | 10 | 10 |
| coverage | 90% of lines and branches | 99.7% lines, 99.4% branches | same bench | same bench | 99.7% lines, 99.4% branches (patched RTL and bench) | 99.7% lines, 99.4% branches (patched RTL and bench) | 99.7% lines, 99.4% branches at 16 levels | same bench |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (the survivor listed in `signoff/pending`) | same bench | same bench | 29 of 30, 20 of 20 (patched RTL and bench) | 29 of 30, 20 of 20 (patched RTL and bench) | 29 of 30, 20 of 20 at 16 levels (the block's survivor) | same bench |
| scan chains | every flop on a chain | 15,172 of 15,172 in 8 chains, shift test passes | same chains | same chains | 15,237 of 15,237 in 8 chains, clk chains of 2,165 and 2,160, shift test passes (`scan-check-800b`) | as 800b (`scan-check-800c`) | 16,960 of 16,960 in 8 chains, shift test passes (`scan-check-l16`) | same chains, shift test passes |

Leakage recovery on the 770 MHz layout moved 48,336 logic cells to RVT. The standard cells leak 0.139 mW at TT
(0.084 mW of it in the 2,653 SLVT cells, mostly clock buffers) against the macros' stated 1.418 mW. The 850 MHz
round's buffers and swaps bring its cells to 0.192 mW at TT (`make leakage-report` and `leakage-report-850`, run
`release15`).

## Using it

The test command, which CI runs, is

    bash .ci/run

It runs `make ci` (lint, lock, the bench with mutants and coverage through the sign-off command, the 16-level
derivative's lock, design and bench and its step faults, the four-state reset check, the lint and all bench runs
of revisions 800b's and 800c's patched copies, synthesis to global placement with its checks, the early sign-off
of constraints and taps, the equivalence proof of the placed netlist, the floorplan check and its fault case, and
the derivative's synthesis with its macro count) and ends with a `N passed, N failed` line. The sign-off
command's bench, mutants and coverage (`ci-bench`) run in a lane of their own, the derivative's bench and then
800c's lint and bench in a second, the step faults and then 800b's lint and bench in a third, and the other
steps one after another in a fourth. The derivative's mutants and coverage run only in its sign-off, since they
would take about as long as the block's. Each step writes `build/ci/STEP.log`, printed when the step ends and
followed by its verdict and wall time (`PASS lint 6 s`), and the run ends with every step's time. Threads are
pinned for each step (`CI_THREADS` and `CI_THREADS_STEP` in the `Makefile`), 12 cores at the start. In a clean
clone of commit `7195ef2` with nothing else running, CI gave 17 passed, 0 failed in 1,090 s, bounded by
`ci-bench` (1,082 s). With three lanes, a clean clone of commit `1921a6e` gave 17 passed in 1,660 s, bounded by
the one-after-another lane (1,653 s). On these commits the block's bench and mutants took 1,054 to 1,082 s,
where they had taken 635 s on commit `95d2766` beside two sign-off runs in an earlier session. The bench and
mutants did not change between those commits, and the cause of the difference was not found.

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
