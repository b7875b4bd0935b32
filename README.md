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

**Release 1.1, signed off at both clocks** in run `release11`: one `make signoff THREADS=8` from a clean checkout
of commit `f0b0936` beside the locked limits, which rebuilt both revisions from the RTL and ran the sign-off
command with `--record` on both configurations, then the project's own checks (all pass).

- 770 MHz (`signoff/snipefly_tob.toml`): `SIGNOFF PASS snipefly_tob: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record`
- 800 MHz (`signoff/snipefly_tob_800.toml`): `SIGNOFF PASS snipefly_tob_800: 29 passed; not applicable: antenna,
  rebuilt, levels, faults, record`

Changed for chip integration since release 1.0: `clk` is back at the south-west corner (x 5.0 on the south
edge, was x 116.2), and the insertion at the latest sink is 280.8 ps at SS, 220.2 ps at TT and 190.4 ps at FF
(was 310.7, 237.2 and 196.3 ps). The tree's buffers are now SLVT. The other pin groups keep their regions and
order. The RTL changed in one constant of the release sequencer (the work queue's stop flag rose one entry early
and lost two event slots at workload seed 13), and the constraints limit fanout to 40. The run record
*Release 1.1* in `runs/` has the details, and `runs/excerpts/` short excerpts of both runs' reports.

Open:

- The mutant that makes the ack merge prefer other acks over a band reject survives. The interface leaves the
  order of those acks free (interface, Where requests meet), so no test can tell.
- The recovery swaps threshold flavours only. Sizing down was not tried: after the swaps the standard cells hold
  8% of the block's leakage at TT, and every resized cell would need its nets routed again.
- Slack through a macro, power and IR drop rest on the macros' typical-only views and stated power, so they are
  estimates. The protocol pipeline model leaves out the state port and halt, park and resume.
- The halt test runs inside the basic bench run, since the sign-off command takes at most 12 runs.

The RTL was frozen at commit `8bd4c16` and changed once after freeze, at commit `a79b263`. The outline is fixed
from the 46% starting utilization of the frozen RTL's first synthesis (specification, RTL freeze).

## Targets and results

Figures are from run `release11` (commit `f0b0936`): the 770 MHz configuration, the 800 MHz configuration where
a row says so, and the project's own checks on the same build. The runs and their records are in `runs/`.

| target | limit | 770 MHz | 800 MHz |
|---|---|---|---|
| clock `clk` | 1.298 ns / 1.25 ns | setup +41.9 ps at SS, hold +10.2 ps at FF | setup +16.7 ps at SS, hold +10.2 ps at FF |
| register-port clock | 10 ns | met in both modes | met in both modes |
| setup / hold uncertainty | 39 ps / 8 ps | as limited (`constraints/func.sdc`) | as limited |
| OCV | 5% early and late, 10% on macros | applied | applied |
| clock insertion at SS | at most 350 ps | 280.8 ps (`clock-check`), pin at the south-west corner | tree as frozen (`frozen` passes) |
| clock skew | at most 80 ps | 39.5 ps (`clock-check`) | tree as frozen |
| SLVT share of cells | at most 28% | 4.62% (`vt-check`) | 4.69% (`eco-report`) |
| ECO instances added or moved | at most 4% | - | 4 of 71,718 (0.01%), 319 swapped in place |
| static IR drop, block from its bumps | at most 3% per rail | 2.78% | 2.85% |
| power at TT (estimate) | - | 63.76 mW | 65.33 mW |
| die area (outline goal) | at most 54,043 um2 | 54,042 um2 (232.47 um square) | same |
| utilization at the floorplan | 46% | 46.5% by the floorplan check (outline fixed at 46.0% at freeze) | same |
| signal layers | M1 to M7, M8/M9 power only | M2 to M7 | M2 to M7 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, LVS 7 of 7, 0 router violations | same |
| planned size | about 46,000 cells | 61,618 cells at synthesis (ceiling 92,000) | same |
| `events_per_kcycle` | at least 500 | 500 | 500 |
| `releases_per_kcycle` | at least 1,000 | 1,000 | 1,000 |
| `print_to_release_cycles` | at most 10 | 10 | 10 |
| coverage | 90% of lines and branches | 99.7% lines, 99.4% branches | same bench |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | same bench |
| scan chains | every flop on a chain | 15,172 of 15,172 in 8 chains, shift test passes | same chains |

Leakage recovery on the 770 MHz layout moved 51,983 logic cells to RVT. The SLVT clock buffers of release 1.1
add about 0.06 mW of leakage at TT, so the standard cells leak 0.123 mW at TT against the macros' stated
1.418 mW (`make leakage-report`, run record *Release 1.1*).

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
