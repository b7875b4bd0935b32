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

**Release 1.3, signed off at all three clocks** in run `release13`: one `make signoff THREADS=8` from a clean
checkout of commit `c27597c` beside the locked limits and the locked testbench, which rebuilt the three grades
(770 MHz from the RTL, 800 MHz by its round on the 770 MHz layout, 850 MHz by its round on the 800 MHz layout),
ran the sign-off command with `--record` on the three configurations, then the project's own checks (all pass).
Make exited 0 after 128 minutes. The 770 and 800 MHz figures equal release 1.2's.

- 770 MHz (`signoff/snipefly_tob.toml`): `SIGNOFF PASS snipefly_tob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`
- 800 MHz (`signoff/snipefly_tob_800.toml`): `SIGNOFF PASS snipefly_tob_800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`
- 850 MHz (`signoff/snipefly_tob_850.toml`): `SIGNOFF PASS snipefly_tob_850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`

Release 1.3 adds the 850 MHz grade (1.176 ns). Timed at 1.176 ns, the routed 800 MHz database missed setup at SS
by 56.9 ps on 3,202 endpoints. Every path class missed by 21 to 57 ps, and each worst path held 8 to 16 RVT
cells from the leakage recovery and spent under 62 ps in wires (specification, Speed grades). One ECO round
closed it with Vt swaps and sizes alone: 1,628 cells changed in place, 22 moved, none added.

| grade | setup at SS | hold at FF | ECO cells moved or added | SLVT | power at TT | IR drop |
|---|---|---|---|---|---|---|
| 770 MHz | +51.4 ps | +10.8 ps | - | 4.67% | 40.95 mW | 1.73% |
| 800 MHz | +17.1 ps | +10.8 ps | 0 (393 resized) | 4.75% | 41.59 mW | 1.77% |
| 850 MHz | +16.3 ps | +10.7 ps | 22 (1,972 resized) | 5.19% | 42.81 mW | 1.83% |

Changed for chip integration since release 1.2:

- A third grade at 850 MHz, with its own hand-off views (`make views-850`). Its port budgets are the same shares
  of 1.176 ns (470, 529 and 588 ps outside the block at the gateway, market data and matching core).
- The 770 and 800 MHz grades do not change. All three share pins, outline, macros, grid and clock tree, and the
  850 MHz insertion at the latest sink is 302.9 ps at SS, 240.5 ps at TT and 209.7 ps at FF.
- Power and IR drop of each grade are in the integration notes (Power). The Liberty views carry timing only.

The run record *Release 1.3* in `runs/` has the diagnosis, the round, what failed and what went unchecked, and
`runs/excerpts/` short excerpts of the three runs' reports.

Open:

- Two mutants survive the sign-off mutation run, both listed in `signoff/pending`. One makes the ack merge
  prefer other acks over a band reject, whose order the interface leaves free (interface, Where requests meet).
  The other inverts the enable of live-bit row 57's clock gate, which freezes the row. The mutation check starts
  every run with all registers at one, so the row stays live, and no bench run cancels an order of that row a
  second time. From zeros the store and ladder runs fail. The test step that would catch it waits for a release
  in which the locked testbench may change.
- In a simulation started with every register at one, the allocation bitmap's overflow assertion
  (`tob_store_alloc.sv`) fires at 1 ns. The assertion is guarded by the synchronized reset, which the reset
  synchronizer, itself starting at one, passes on two cycles after `rst_n` falls, so the check sees the
  random start state. It is an assertion fault only and does not change the logic. The mutation check builds
  without assertions, so its result stands. The RTL does not change in this release, so it stays listed.
- The macros hold their read data through idle cycles since they have clock gates, so the bench would no longer
  see at once a reader that takes macro data a cycle late (design review, C1). No reader does so, which a scratch
  copy with random idle read data and assertions at every reader showed over all 12 bench runs.
- Sizing down was not done. The kit has no smaller drive of a function with the same footprint and pins (apart
  from barred or unused cells), so every resized cell would need its nets routed again, and the logic's
  internal power that sizing acts on is about 0.7 mW.
- Slack through a macro, power and IR drop rest on the macros' typical-only views and stated power, so they are
  estimates. The protocol pipeline model leaves out the state port and halt, park and resume.
- The halt test runs inside the basic bench run, since the sign-off command takes at most 12 runs.

The RTL was frozen at commit `8bd4c16` and changed after freeze at commit `a79b263` (release 1.1) and at commits
`3716a50`, `c1b9c34` and `b942049` (release 1.2). Release 1.3 changes no RTL or test. The outline is fixed from
the 46% starting utilization of the frozen RTL's first synthesis (specification, RTL freeze).

## Targets and results

Figures are from run `release13` (commit `c27597c`): each grade's configuration, and the project's own checks on
the same build. The runs and their records are in `runs/`.

| target | limit | 770 MHz | 800 MHz | 850 MHz |
|---|---|---|---|---|
| clock `clk` | 1.298 / 1.25 / 1.176 ns | setup +51.4 ps at SS, hold +10.8 ps at FF | setup +17.1 ps, hold +10.8 ps | setup +16.3 ps, hold +10.7 ps |
| register-port clock | 10 ns | met in both modes | met in both modes | met in both modes |
| setup / hold uncertainty | 39 ps / 8 ps | as limited (`constraints/func.sdc`) | as limited | as limited (3.3% of the period) |
| OCV | 5% early and late, 10% on macros | applied | applied | applied |
| port budgets outside the block (gw, md, mc) | 40%, 45%, 50% of the period | 519, 584, 649 ps | 500, 563, 625 ps | 470, 529, 588 ps |
| clock insertion at SS | at most 350 ps | 302.8 ps (`clock-check`), pin at the south-west corner | tree as frozen (`frozen` passes) | 302.9 ps (`clock-check-850`), tree as frozen |
| clock skew | at most 80 ps | 41.2 ps (`clock-check`) | tree as frozen | 41.2 ps |
| SLVT share of cells | at most 28% | 4.67% (`vt-check`) | 4.75% (`eco-rounds`) | 5.19% (`eco-rounds`) |
| ECO instances added or moved, against 770 MHz | at most 4% | - | 0 of 68,587 (0.00%), 393 resized in place | 22 (0.03%), 1,972 resized |
| static IR drop, block from its bumps | at most 3% per rail, and under release 1.1 (2.78%, 2.85%) | 1.73% | 1.77% | 1.83% (goal 2.84%) |
| power at TT (estimate) | at most 54.2 / 55.5 / 55.5 mW | 40.95 mW | 41.59 mW | 42.81 mW |
| die area (outline goal) | at most 54,043 um2 | 54,042 um2 (232.47 um square) | same | same |
| utilization at the floorplan | 46% | 46.0% by the floorplan check (outline fixed at 46.0% at freeze) | same | same |
| signal layers | M1 to M7, M8/M9 power only | M2 to M7 | M2 to M7 | M2 to M7 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, LVS 7 of 7, 0 router violations | same | same |
| planned size | about 46,000 cells | 57,978 cells at synthesis (ceiling 92,000) | same | same |
| `events_per_kcycle` | at least 500 | 500 | 500 | 500 |
| `releases_per_kcycle` | at least 1,000 | 1,000 | 1,000 | 1,000 |
| `print_to_release_cycles` | at most 10 | 10 | 10 | 10 |
| coverage | 90% of lines and branches | 99.7% lines, 99.4% branches | same bench | same bench |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (two survivors listed in `signoff/pending`) | same bench | same bench |
| scan chains | every flop on a chain | 15,172 of 15,172 in 8 chains, shift test passes | same chains | same chains |

Leakage recovery on the 770 MHz layout moved 48,328 logic cells to RVT. The standard cells leak 0.140 mW at TT
(0.088 mW of it in the 3,206 SLVT cells, mostly clock buffers) against the macros' stated 1.418 mW. The ECO rounds
of the two faster grades brought 1,708 of them back to LVT or SLVT, and the 850 MHz cells leak 0.145 mW at TT (`make leakage-report` and
`leakage-report-850`, run record *Release 1.3*).

## Using it

The test command, which CI runs, is

    bash .ci/run

It runs `make ci` (lint, lock, the bench with mutants and coverage through the sign-off command, the four-state
reset check, synthesis to global placement with its checks, the early sign-off of constraints and taps, the
equivalence proof of the placed netlist and the floorplan check) and ends with a `N passed, N failed` line.

- `make final views picture` builds the 770 MHz layout (with its leakage recovery), its GDS and hand-off views
  under `build/views/770`.
- `make eco views-800` runs the 800 MHz ECO rounds on that layout and writes its views under `build/views/800`,
  and `make eco-850 views-850` runs the 850 MHz rounds on the 800 MHz layout and writes `build/views/850`. Each
  round is proved equal to the frozen netlist and to the RTL. Each grade's views are GDS, LEF, Liberty at SS, TT
  and FF, the netlist, SPEF, the SDC of both modes and the pin order.
- `make signoff` rebuilds the three grades, runs the sign-off command on the three configurations with
  `--record`, then the project's own checks (`floorplan-check`, `clock-check` and `clock-check-850`, `vt-check`,
  `scan-check`, `xcheck`, `eco-rounds`, `leakage-report` and `leakage-report-850`).
- `make path-classes` (`scripts/path_classes.tcl`) splits a layout's failing paths at one corner by class, as
  used for the 850 MHz diagnosis (run record *Release 1.3* gives the command).
- `make model` runs the two protocol models (outside CI; needs Debian's `rumur`).

`build/` may be a link to a cache folder; every result is rebuilt from committed files. Neither faster grade
needed an RTL or test change, so `eco/` holds no patch.

## Tools

The project needs the installed sign-off command `signoff`, which judges every result; its configurations are
`signoff/snipefly_tob.toml` (770 MHz), `signoff/snipefly_tob_800.toml` (800 MHz) and
`signoff/snipefly_tob_850.toml` (850 MHz), the last two written from the first by `scripts/make_grade_configs.py`,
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
| `flow/` | layout stages from floorplan to GDS, the leakage recovery, the ECO round and the views |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configurations, locked limits, the pending list |
| `doc/` | specification, interface, design review, integration notes, protocol models |
| `runs/` | run table, records and short report excerpts |
| `tools/` | tool recipes, synthesis script and runners |
