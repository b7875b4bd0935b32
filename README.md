# Snipefly-TOB

Snipefly-TOB is the conditional-order trigger book of one slice (128 instruments) of an equities venue's matching
ASIC. Market-if-touched and limit-if-touched orders wait on two sorted ladders per instrument, one triggered by a
rising price and one by a falling price. A trade print that touches a level releases its orders in trigger order
and time order, through a gate that parks releases of halted instruments, rejects limit prices outside the
instrument's band, converts MIT to market and LIT to limit, and stamps a sequence number. It is one flat level in
ASAP7 with eleven SRAM macros, signed off at 770 MHz and raised to 800 MHz by timing ECO on the routed database.

<img src="doc/layout.png" width="280" alt="Routed layout">

The picture is drawn from the routed DEF by `flow/picture.tcl` (`make picture`).

## Status

**Not signed off.** The last whole sign-off of the 770 MHz layout (run `full1` below) ends SIGNOFF FAIL on
three items, listed in `signoff/pending` with their figures and causes: the mutant draw (23 of 30 caught, bar 26),
102 M4 end-of-line markers at fakeram signal pins (`drc`), and the run record that a sign-off run writes. A fourth
failure of that run, the reserved port bits in `structure`, is answered in the configuration since. The 800 MHz
stepping is open too: see below.

## Targets and results

Figures are from run `full1`: `signoff run signoff/snipefly_tob.toml` on the layout built by `make final views`
from commit `df4fb8e` (RTL as frozen at `8bd4c16`), and the project's own scripts on the same build, except where
a row names another run.

| target | limit | measured | run |
|---|---|---|---|
| clock `clk` | 1.298 ns (770 MHz) | met: setup +162.7 ps at SS, hold +0.9 ps at FF | full1 |
| clock `clk` after ECO | 1.25 ns (800 MHz) | setup +146 ps at SS, hold +5.6 ps at FF, with no cell changed | ECO trial on run 7 of record 003 |
| register-port clock | 10 ns | met | full1 |
| setup uncertainty / hold uncertainty | 3% (39 ps) / 8 ps | as limited, in `constraints/func.sdc` | full1 |
| OCV | 5% early and late, 10% on macros | applied | full1 |
| clock insertion at SS | at most 350 ps | 306 to 348 ps (`clock-check`) | full1 build |
| clock skew | at most 80 ps | 42 ps (`clock-check`), 22 ps by sign-off | full1 build |
| SLVT share of cells | at most 28% | 1.08% (`vt-check`) | full1 build |
| static IR drop | at most 3% per rail | 2.67% (18.7 mV) | full1 |
| utilization at the floorplan | 46% | 46.0% (51.1% after layout, taps and buffers included) | full1 build |
| aspect ratio | at most 1.2 | 1.0 (228.15 x 228.15 um core) | full1 |
| signal layers | M1 to M7, M8/M9 power only | M2 to M7 used | full1 |
| planned size | about 46,000 cells | 60,886 cells at synthesis with 12 levels | full1, `runs/001` |
| `events_per_kcycle` | at least 500 | 500 | full1 bench |
| `releases_per_kcycle` | at least 1,000 | 1,000 | full1 bench |
| `print_to_release_cycles` | at most 10 | 10 | full1 bench |
| coverage | 90% of lines and branches | 99.3% lines, 99.0% branches | full1 |
| mutants | 26 of 30, 14 of 20 in control | 23 of 30, 15 of 20 | full1 |
| DRC | no class beyond a stock block's | 102 M4.S.2 markers in 116 of 576 windows | full1 |

Figures for the macros rest on their typical-only timing view and on the stated macro power, so slack through a
macro, power and IR drop are estimates. The detailed runs are in `runs/`.

## Using it

The test command, which CI runs, is

    bash .ci/run

It runs `make ci` (lint, lock, the bench with mutants and coverage through the sign-off command, the four-state
reset check, synthesis to global placement with its checks, the early sign-off of constraints and taps, the
equivalence proof of the placed netlist and the floorplan check) and ends with a `N passed, N failed` line.

- `make final views picture` builds the 770 MHz layout, GDS and hand-off views (LEF, Liberty per corner, netlist,
  SPEF, SDC) under `build/`.
- `make eco` runs the 800 MHz ECO rounds on that layout.
- `make signoff` rebuilds both steppings and runs the sign-off command on both configurations, then the project's
  own checks (`floorplan-check`, `clock-check`, `vt-check`, `scan-check`, `xcheck`, `eco-report`).
- `make model` runs the two protocol models (outside CI; needs Debian's `rumur`).

`build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Tools

The project needs the installed sign-off command `signoff`, which judges every result; its configurations are
`signoff/snipefly_tob.toml` (770 MHz) and `signoff/snipefly_tob_800.toml` (800 MHz). Synthesis, placement and
routing, simulation and equivalence run on the team's tools, which `tools/README.rst` lists with their versions and
steps; everything that names them stays in `tools/`. KLayout merges the GDS, OpenROAD draws the picture, Verilator
and Yosys lint, and rumur runs the protocol models. The macros are the kit's fakeram views with our own behavioural
models in `models/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tob_pkg.sv` holds sizes, fields and codes |
| `tb/` | the self-checking testbench and reference model, the four-state reset bench, the scan bench |
| `model/` | protocol models of the messages and of the pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | layout stages from floorplan to GDS, and the ECO round |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configurations, locked limits, the pending list |
| `doc/` | specification, interface, design review, integration notes, protocol models |
| `runs/` | run table and records |
| `tools/` | tool recipes, synthesis script and runners |
