# Snipefly-TOB

Snipefly-TOB is the conditional-order trigger book of one slice (128 instruments) of an equities venue's matching
ASIC. Market-if-touched and limit-if-touched orders wait on two sorted ladders per instrument, one triggered by a
rising price and one by a falling price. A trade print that touches a level releases its orders in trigger order
and time order, through a gate that parks releases of halted instruments, rejects limit prices outside the
instrument's band, converts MIT to market and LIT to limit, and stamps a sequence number. It is one flat level in
ASAP7 with eleven SRAM macros. The first revision is built for 770 MHz, and the second is raised to 800 MHz by
timing ECO rounds on the routed 770 MHz database.

<img src="doc/layout.png" width="280" alt="Placed floorplan">

Placed floorplan of the 770 MHz layout: macros in grey, standard cells coloured by unit (ladder blue, order store
orange, ingress green, release sequencer purple, gate red, state port cyan, register port yellow, clock cells
white, unnamed logic grey), brighter where denser. `scripts/floorplan_picture.py` draws it from the final DEF
(`make picture`), which also draws the routed layout in `doc/layout_routed.png`.

## Status

**Release 1.2, signed off at both clocks** in run `release12`: one `make signoff THREADS=8` from a clean checkout
of commit `489b298` beside the locked limits and the locked testbench, which rebuilt both revisions from the RTL
and ran the sign-off command with `--record` on both configurations, then the project's own checks (all pass).

- 770 MHz (`signoff/snipefly_tob.toml`): `SIGNOFF PASS snipefly_tob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`
- 800 MHz (`signoff/snipefly_tob_800.toml`): `SIGNOFF PASS snipefly_tob_800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`

Release 1.2 recovers power. Each SRAM wrapper now clocks its macro only in cycles with an access, and the work
queue's ring, the gate's output rings, the live bits and the allocation bitmaps are clocked only when they load.
Power at TT on the workload and static IR drop, before and after (runs `release11` and `release12`, mW):

| revision | release | clock | flip-flops | logic | macros (Liberty + stated) | total | IR drop |
|---|---|---|---|---|---|---|---|
| 770 MHz | 1.1 | 6.24 | 8.22 | 3.12 | 24.98 + 21.20 | 63.76 | 2.78% |
| 770 MHz | 1.2 | 4.81 | 4.34 | 2.77 | 7.83 + 21.20 | 40.95 | 1.73% |
| 800 MHz | 1.1 | 6.47 | 8.54 | 3.24 | 25.88 + 21.20 | 65.33 | 2.85% |
| 800 MHz | 1.2 | 4.99 | 4.51 | 2.87 | 8.02 + 21.20 | 41.59 | 1.77% |

Changed for chip integration since release 1.1:

- Power: 40.95 mW at 770 MHz and 41.59 mW at 800 MHz at TT, 36% under release 1.1, with static IR drop of 1.73%
  and 1.77% (was 2.78% and 2.85%). Most of the block's power now follows the workload. The block's Liberty views
  carry timing only, as before, so the top takes the power and the IR drop from the integration notes (Power).
- Timing at the ports: the port budgets do not change. Insertion at the latest sink is 302.8 ps at SS, 240.4 ps
  at TT and 209.6 ps at FF (was 280.8, 220.2 and 190.4 ps), which the Liberty views carry. The pins keep their
  edges and order, and their spans moved with the new netlist (integration notes, Pin order). `clk` stays at
  x 5.0 on the south edge.
- The RTL changed for power and gained an assertion on the work queue (specification, RTL freeze), so the
  Liberty, LEF, netlist and SPEF come from a new layout. The ports do not change.

The run record *Release 1.2* in `runs/` has the breakdown, each fix with its saving, what was not taken and what
went unchecked, and `runs/excerpts/` short excerpts of both runs' reports.

Open:

- Two mutants survive the sign-off mutation run, both listed in `signoff/pending`. One makes the ack merge
  prefer other acks over a band reject, whose order the interface leaves free (interface, Where requests meet).
  The other, new in release 1.2, inverts the enable of one live-bit row's clock gate. With that enable inverted
  in a scratch copy the store and ladder bench runs fail, and why the mutation run kept it alive was not
  examined.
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
`3716a50`, `c1b9c34` and `b942049` (release 1.2). The outline is fixed from the 46% starting utilization of the
frozen RTL's first synthesis (specification, RTL freeze).

## Targets and results

Figures are from run `release12` (commit `489b298`): the 770 MHz configuration, the 800 MHz configuration where
a row says so, and the project's own checks on the same build. The runs and their records are in `runs/`.

| target | limit | 770 MHz | 800 MHz |
|---|---|---|---|
| clock `clk` | 1.298 ns / 1.25 ns | setup +51.4 ps at SS, hold +10.8 ps at FF | setup +17.1 ps at SS, hold +10.8 ps at FF |
| register-port clock | 10 ns | met in both modes | met in both modes |
| setup / hold uncertainty | 39 ps / 8 ps | as limited (`constraints/func.sdc`) | as limited |
| OCV | 5% early and late, 10% on macros | applied | applied |
| clock insertion at SS | at most 350 ps | 302.8 ps (`clock-check`), pin at the south-west corner | tree as frozen (`frozen` passes) |
| clock skew | at most 80 ps | 41.2 ps (`clock-check`) | tree as frozen |
| SLVT share of cells | at most 28% | 4.67% (`vt-check`) | 4.75% (`eco-report`) |
| ECO instances added or moved | at most 4% | - | 0 of 68,587 (0.00%), 393 resized in place |
| static IR drop, block from its bumps | at most 3% per rail, and under release 1.1 (2.78%, 2.85%) | 1.73% | 1.77% |
| power at TT (estimate) | at most 54.2 mW / 55.5 mW, 15% under release 1.1 | 40.95 mW | 41.59 mW |
| die area (outline goal) | at most 54,043 um2 | 54,042 um2 (232.47 um square) | same |
| utilization at the floorplan | 46% | 46.0% by the floorplan check (outline fixed at 46.0% at freeze) | same |
| signal layers | M1 to M7, M8/M9 power only | M2 to M7 | M2 to M7 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, LVS 7 of 7, 0 router violations | same |
| planned size | about 46,000 cells | 57,978 cells at synthesis (ceiling 92,000) | same |
| `events_per_kcycle` | at least 500 | 500 | 500 |
| `releases_per_kcycle` | at least 1,000 | 1,000 | 1,000 |
| `print_to_release_cycles` | at most 10 | 10 | 10 |
| coverage | 90% of lines and branches | 99.7% lines, 99.4% branches | same bench |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (two survivors listed in `signoff/pending`) | same bench |
| scan chains | every flop on a chain | 15,172 of 15,172 in 8 chains, shift test passes | same chains |

Leakage recovery on the 770 MHz layout moved 48,328 logic cells to RVT. The standard cells leak 0.140 mW at TT
(0.088 mW of it in the 3,206 SLVT cells, mostly clock buffers) against the macros' stated 1.418 mW
(`make leakage-report`, run record *Release 1.2*).

## Using it

The test command, which CI runs, is

    bash .ci/run

It runs `make ci` (lint, lock, the bench with mutants and coverage through the sign-off command, the four-state
reset check, synthesis to global placement with its checks, the early sign-off of constraints and taps, the
equivalence proof of the placed netlist and the floorplan check) and ends with a `N passed, N failed` line.

- `make final views picture` builds the 770 MHz layout (with its leakage recovery), its GDS and hand-off views
  under `build/views/770`.
- `make eco views-800` runs the 800 MHz ECO rounds on that layout and writes its views under `build/views/800`.
  Each revision's views are GDS, LEF, Liberty at SS, TT and FF, the netlist, SPEF, the SDC of both modes and the
  pin order.
- `make signoff` rebuilds both revisions, runs the sign-off command on both configurations with `--record`, then
  the project's own checks (`floorplan-check`, `clock-check`, `vt-check`, `scan-check`, `xcheck`, `eco-report`,
  `leakage-report`).
- `make model` runs the two protocol models (outside CI; needs Debian's `rumur`).

`build/` may be a link to a cache folder; every result is rebuilt from committed files. The 800 MHz stepping
needed no RTL or test change, so `eco/` holds no patch.

## Tools

The project needs the installed sign-off command `signoff`, which judges every result; its configurations are
`signoff/snipefly_tob.toml` (770 MHz) and `signoff/snipefly_tob_800.toml` (800 MHz, written from the first by
`scripts/make_800_config.py`). Synthesis, placement and routing, simulation and equivalence run on the team's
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
