# Snipefly-TOB

Snipefly-TOB is the conditional-order trigger book of one slice (128 instruments) of an equities venue's matching
ASIC. Market-if-touched and limit-if-touched orders wait on two sorted ladders per instrument, one triggered by a
rising price and one by a falling price. A trade print that touches a level releases its orders in trigger order
and time order, through a gate that parks releases of halted instruments, rejects limit prices outside the
instrument's band, converts MIT to market and LIT to limit, and stamps a sequence number. It is one flat level in
ASAP7 with eleven SRAM macros. The first grade is built for 770 MHz, the second is raised to 800 MHz by timing
ECO rounds on the routed 770 MHz database, and the third to 850 MHz by ECO rounds on the routed 800 MHz one.
Revision 800b adds registers by a functional ECO on the 800 MHz layout, and revision 800c a status bit by a
change of the lower metal layers alone, using spare cells that every layout carries.

<img src="doc/layout.png" width="280" alt="Placed floorplan">

Placed floorplan of the 770 MHz layout: macros in grey, standard cells coloured by unit (ladder blue, order store
orange, ingress green, release sequencer purple, gate red, state port cyan, register port yellow, clock cells
white, unnamed logic grey), brighter where denser, and the 72 spare clusters as magenta squares. `scripts/floorplan_picture.py` draws it from the final DEF
(`make picture`), which also draws the routed layout in `doc/layout_routed.png`.

## Status

**Release 1.5, signed off at all three clocks and in revisions 800b and 800c** in run `release15`: `make signoff
THREADS=8` from a clean checkout of commit `b70ef6b` beside the locked limits, which rebuilt the three grades on
a base with spare cells and revision cells (770 MHz from the RTL, 800 MHz by its round on the 770 MHz layout,
850 MHz by its round on the 800 MHz layout), revision 800b by its functional ECO on the 800 MHz layout and
revision 800c by a metal-only ECO on the routed 800b layout, ran the project's own checks (all pass) and the
sign-off command with `--record` on the five configurations. The 800b sign-off run was killed for memory
inside that make run, and the 800b and 800c runs were made again in its build once the own checks had ended
(run record *Release 1.5*).

- 770 MHz (`signoff/snipefly_tob.toml`): `SIGNOFF PASS snipefly_tob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`
- 800 MHz (`signoff/snipefly_tob_800.toml`): `SIGNOFF PASS snipefly_tob_800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`
- 850 MHz (`signoff/snipefly_tob_850.toml`): `SIGNOFF PASS snipefly_tob_850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`
- 800b (`signoff/snipefly_tob_800b.toml`): `SIGNOFF PASS snipefly_tob_800b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`
- 800c (`signoff/snipefly_tob_800c.toml`): `SIGNOFF PASS snipefly_tob_800c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`

The base now carries 72 clusters of spare cells (1,046 cells on a 25 um grid, every standard cell within 18.4 um
of one) and a revision field in the ID register, whose bits sit on tie cells that a metal change can swap
(specification, Spare cells and Revision cells). ID[7:0] reads 0x00 in the grades, 0x01 in 800b and 0x02 in
800c. Revision 800c adds STATUS[1], which shows that a written SEQUENCE value is still waiting (interface,
Revisions). It rewires three spare cells and two revision tie cells and changes only M1 to M4 and V1 to V3: no
cell was added, removed, moved or resized, and M5 and up are held by the sign-off configuration.

| revision | setup at SS | hold at FF | change (against) | SLVT | power at TT | IR drop |
|---|---|---|---|---|---|---|
| 770 MHz | +41.3 ps | +9.2 ps | - | 3.78% | 40.90 mW | 1.76% |
| 800 MHz | +12.6 ps | +9.3 ps | 2 moved, 371 resized (770 MHz) | 3.90% | 41.54 mW | 1.80% |
| 850 MHz | +32.2 ps | +9.3 ps | 1,399 added, 504 moved, 6,628 resized (770 MHz) | 9.71% | 42.93 mW | 1.87% |
| 800b | +7.4 ps | +10.5 ps | 500 added, 1 moved, 13 resized (800 MHz) | 3.88% | 41.61 mW | 1.80% |
| 800c | +7.4 ps | +10.5 ps | 0 added, removed, moved or resized, 13 nets rewired (800b) | 3.88% | 41.53 mW | 1.79% |

Release 1.4 for comparison: setup +51.4, +17.1, +16.3 and +14.9 ps, hold +10.8, +10.8, +10.7 and +10.8 ps, and
40.95, 41.59, 42.81 and 41.65 mW in the 770, 800, 850 MHz grades and 800b.

Changed for chip integration since release 1.4:

- Every revision's netlist, Liberty, LEF, SPEF and GDS are new, since the base changed. Pins, pin order, outline,
  macros, grid and port budgets are as before. Insertion at the latest sink is 316.3 ps at SS with 41.9 ps of
  skew (was 302.8 and 41.2 ps).
- ID[7:0] tells the revisions apart. Revision 800c and its views (`make views-800c`) are new.
- 800b's scan chains are equal again: 2,165 flip-flops in chains 0 to 5 and 2,160 in chain 6.

The run record *Release 1.5* in `runs/` has the base change, the spare map, the figures against release 1.4, the
800c change with its spares, nets and masks, the fault runs, what failed and what went unchecked, and
`runs/excerpts/` short excerpts of the five runs' reports.

Open:

- One mutant survives the sign-off mutation run, listed in `signoff/pending`. It makes the ack merge prefer other
  acks over a band reject, whose order the interface leaves free (interface, Where requests meet).
- The 800b and 800c sign-off runs of `release15` ran after its make had ended, in its build, because the first
  800b run was killed for memory. The order that commit `669533b` gives `make signoff` since, with the own checks
  ahead of the revisions' runs, has not run whole.
- The spares cost hold margin and insertion: 4,043 hold buffers in the 770 MHz layout against 3,266 without
  spares, hold at FF 1.5 ps lower in every grade, and 13.5 ps more insertion. The 850 MHz round now buffers
  (1,399 added, 2.71% of its 4% budget), where release 1.4 moved 22 cells.
- The macros hold their read data through idle cycles since they have clock gates, so the bench would no longer
  see at once a reader that takes macro data a cycle late (design review, C1). No reader does so, which a scratch
  copy with random idle read data and assertions at every reader showed over all 12 bench runs.
- Sizing down was not done. The kit has no smaller drive of a function with the same footprint and pins (apart
  from barred or unused cells), so every resized cell would need its nets routed again, and the logic's
  internal power that sizing acts on is about 0.7 mW.
- Slack through a macro, power and IR drop rest on the macros' typical-only views and stated power, so they are
  estimates. The protocol pipeline model leaves out the state port and halt, park and resume.
- The halt test runs inside the basic bench run, since the sign-off command takes at most 12 runs.

The RTL was frozen at commit `8bd4c16` and changed after freeze at commit `a79b263` (release 1.1), at commits
`3716a50`, `c1b9c34` and `b942049` (release 1.2), at commit `096a5a7` (release 1.5, the revision cells) and at
commit `32c7930` (the define `TOB_LEVELS`, the product code in ID[15:8] and the order store's queue sizes, for
the 16-level derivative).
Release 1.4 changed only assertions in `rtl/` (commit `91278cf`). The revisions' RTL changes are the patches in
`eco/800b/` and `eco/800c/`. The outline is fixed from the 46% starting utilization of the frozen RTL's first
synthesis (specification, RTL freeze).

## Targets and results

Figures are from run `release15` (commit `b70ef6b`): each revision's configuration, and the project's own checks
on the same build. The runs and their records are in `runs/`.

| target | limit | 770 MHz | 800 MHz | 850 MHz | 800b | 800c |
|---|---|---|---|---|---|---|
| clock `clk` | 1.298 / 1.25 / 1.176 ns | setup +41.3 ps at SS, hold +9.2 ps at FF | setup +12.6 ps, hold +9.3 ps | setup +32.2 ps, hold +9.3 ps | setup +7.4 ps, hold +10.5 ps | setup +7.4 ps, hold +10.5 ps |
| register-port clock | 10 ns | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes |
| setup / hold uncertainty | 39 ps / 8 ps | as limited (`constraints/func.sdc`) | as limited | as limited (3.3% of the period) | as limited | as limited |
| OCV | 5% early and late, 10% on macros | applied | applied | applied | applied | applied |
| port budgets outside the block (gw, md, mc) | 40%, 45%, 50% of the period | 519, 584, 649 ps | 500, 563, 625 ps | 470, 529, 588 ps | 500, 563, 625 ps | 500, 563, 625 ps |
| clock insertion at SS | at most 350 ps | 316.3 ps (`clock-check`), pin at the south-west corner | tree as frozen (`frozen` passes) | 316.7 ps (`clock-check-850`), tree as frozen | 316.4 ps (`clock-check-800b`) with the new sinks | 316.4 ps (`clock-check-800c`) |
| clock skew | at most 80 ps | 41.9 ps (`clock-check`) | tree as frozen | 42.1 ps | 42.0 ps | 42.0 ps |
| SLVT share of cells | at most 28% | 3.78% (`vt-check`) | 3.90% (`eco-rounds`) | 9.71% (`eco-rounds`) | 3.88% (`eco-report-800b`) | 3.88% (`eco-report-800c`) |
| ECO instances added or moved, against 770 MHz | at most 4% | - | 2 of 70,206 (0.00%), 371 resized in place | 1,903 (2.71%: 1,399 added, 504 moved), 6,628 resized | - | - |
| functional ECO instances added, removed or moved, against 800 MHz | at most 1% (686) | - | - | - | 501 (500 added, 1 moved, 0 removed, 13 resized) (`goals`) | - |
| metal-only ECO instances added, removed, moved or resized, against 800b | 0 | - | - | - | - | 0 (0 added, 0 moved, 0 removed, 0 resized) (`goals`), 13 nets rewired, M1 to M4 changed |
| static IR drop, block from its bumps | at most 3% per rail, and under release 1.1 (2.78%, 2.85%) | 1.76% | 1.80% | 1.87% (goal 2.84%) | 1.80% (goal 2.84%) | 1.79% (goal 2.84%) |
| power at TT (estimate) | at most 54.2 / 55.5 / 55.5 mW | 40.90 mW | 41.54 mW | 42.93 mW | 41.61 mW (goal 55.5 mW) | 41.53 mW (goal 55.5 mW) |
| die area (outline goal) | at most 54,043 um2 | 54,042 um2 (232.47 um square) | same | same | same | same |
| utilization at the floorplan | 46% | 46.0% by the floorplan check (outline fixed at 46.0% at freeze) | same | same | same | same |
| signal layers | M1 to M7, M8/M9 power only | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, LVS 7 of 7, 0 router violations | same | same | same | same |
| planned size | about 46,000 cells | 58,373 cells at synthesis (ceiling 92,000) | same | same | 58,381 cells at synthesis of the patched RTL | 58,382 cells at synthesis of the patched RTL |
| spare cells | every standard cell within 20 um of a cluster | 1,046 in 72 clusters, 18.36 um at most (`spare-report`) | the same spares | the same spares | the same spares, 18.67 um at most | the same spares, 3 used |
| `events_per_kcycle` | at least 500 | 500 | 500 | 500 | 500 | 500 |
| `releases_per_kcycle` | at least 1,000 | 1,000 | 1,000 | 1,000 | 1,000 | 1,000 |
| `print_to_release_cycles` | at most 10 | 10 | 10 | 10 | 10 | 10 |
| coverage | 90% of lines and branches | 99.7% lines, 99.4% branches | same bench | same bench | 99.7% lines, 99.4% branches (patched RTL and bench) | 99.7% lines, 99.4% branches (patched RTL and bench) |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (the survivor listed in `signoff/pending`) | same bench | same bench | 29 of 30, 20 of 20 (patched RTL and bench) | 29 of 30, 20 of 20 (patched RTL and bench) |
| scan chains | every flop on a chain | 15,172 of 15,172 in 8 chains, shift test passes | same chains | same chains | 15,237 of 15,237 in 8 chains, clk chains of 2,165 and 2,160, shift test passes (`scan-check-800b`) | as 800b (`scan-check-800c`) |

Leakage recovery on the 770 MHz layout moved 48,336 logic cells to RVT. The standard cells leak 0.139 mW at TT
(0.084 mW of it in the 2,653 SLVT cells, mostly clock buffers) against the macros' stated 1.418 mW. The 850 MHz
round's buffers and swaps bring its cells to 0.192 mW at TT (`make leakage-report` and `leakage-report-850`, run
`release15`).

## Using it

The test command, which CI runs, is

    bash .ci/run

It runs `make ci` (lint, lock, the bench with mutants and coverage through the sign-off command, the four-state
reset check, the lint and all bench runs of revisions 800b's and 800c's patched copies, synthesis to global placement with its
checks, the early sign-off of constraints and taps, the equivalence proof of the placed netlist and the floorplan
check) and ends with a `N passed, N failed` line. The sign-off command's bench, mutants and coverage (`ci-bench`)
run in a lane of their own beside the other steps, which run one after another. Each step writes
`build/ci/STEP.log`, printed when the step ends and followed by its verdict and wall time (`PASS lint 6 s`), and
the run ends with every step's time. Threads are pinned for each step (`CI_THREADS` and `CI_THREADS_STEP` in the
`Makefile`), about 6 cores in all. In a clean clone of commit `669533b`, CI gave 13 passed, 0 failed in 704 s
beside two sign-off runs (release 1.4: 1,444 s; release 1.3: 735 s), bounded by `ci-bench` (602 s). Most of
release 1.4's rise was the build of revision 800b's bench, whose main initial block the compiler took over 12
minutes to optimize. The bench runner now builds it unoptimized, in about a minute (run record *Release 1.5*).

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
- `make signoff` builds the three grades, then runs their sign-off runs (with `--record`) in one lane while a
  second lane builds revisions 800b and 800c, runs the project's own checks (`make own-checks`: floorplan, clock,
  SLVT, scan and four-state checks of every layout, the rounds' and revisions' change reports, the spare-cell
  reports, `unchanged-800b`, the leakage reports and the fault runs) and then the revisions' sign-off runs.
- `make final-l16 eco-l16 views-l16 views-l16-800` builds the 16-level derivative with the same recipes in
  `build/l16`, from its design description `designs/snipefly_tob_l16.json`: the 770 MHz layout and its views,
  then one 800 MHz ECO round on it. `make own-checks-l16` runs its floorplan, clock, SLVT, spare, scan and
  change checks, and `make picture-l16` draws `doc/layout_l16.png`. Its sign-off configurations are
  `signoff/snipefly_tob_l16.toml` and `signoff/snipefly_tob_l16_800.toml`.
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
(revisions 800b and 800c), the last four written from the first by `scripts/make_grade_configs.py`, which CI holds them to, as it does the 16-level derivative's two. Synthesis, placement and routing, simulation and equivalence run on the team's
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
