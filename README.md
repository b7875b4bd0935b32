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

**Not signed off.** No single whole run of the sign-off command has given SIGNOFF PASS yet.

RTL is frozen at commit `8bd4c16`. The outline is fixed from the 46% starting utilization of that RTL's first
synthesis: (9,192.5 + 14,747.0) um2 / 0.46 gives a 228.15 um square core and a 232.47 um die (specification,
RTL freeze). An RTL change from here on needs a reason from a report, a review or a failing test.

- 770 MHz: the last whole run (`full2`, record `runs/005`) passed 26 checks and failed only `mutants`, because
  its checkout held an older bench (23 of 30 caught). The current bench catches 26 of 30 (16 of 20 in control
  logic) in CI and in run `bench770` on the same layout. A whole run at the current commit is the next step.
- 800 MHz: the routed 770 MHz layout already meets 1.25 ns, so the ECO round changed no cell. The sign-off
  command cannot judge `frozen` on a layout equal to its start; the item stands in `signoff/pending` with that
  cause. The whole run `full800` passed 27 checks with `frozen` open (`runs/005`); its one failure was a pending
  row for the figures file, which that run wrote and which is now removed.
- `signoff/pending` also lists that the locked limits give 92,000 cells where the statement of work plans about
  46,000.

## Targets and results

Figures are from run `full2`: `signoff run signoff/snipefly_tob.toml` on the layout built by `make final views
picture` from commit `148d233` (RTL frozen at `8bd4c16`), and `make own-checks` on the same build, except where a
row names another run.

| target | limit | measured | run |
|---|---|---|---|
| clock `clk`, 770 MHz | 1.298 ns | setup +162.7 ps at SS, hold +0.9 ps at FF | full2 |
| clock `clk`, 800 MHz | 1.25 ns | setup +114.7 ps at SS, hold +0.9 ps at FF, 0 cells changed by the ECO | full800 |
| register-port clock | 10 ns | met (setup and hold in both modes) | full2 |
| setup uncertainty / hold uncertainty | 3% (39 ps) / 8 ps | as limited, in `constraints/func.sdc` | full2 |
| OCV | 5% early and late, 10% on macros | applied | full2 |
| clock insertion at SS | at most 350 ps | 306 to 348 ps (`clock-check`) | full2 build |
| clock skew | at most 80 ps | 42 ps (`clock-check`), 22 ps by sign-off | full2 build |
| SLVT share of cells | at most 28% | 1.08% at both clocks (`vt-check`, `eco-report`) | full2 build |
| ECO instances touched | at most 4% | 0 of 71,491 | ECO round 1 |
| static IR drop | at most 3% per rail | 2.67% (18.7 mV) at 770 MHz, 2.74% at 800 MHz | full2, full800 |
| utilization at the floorplan | 46% | 46.0% (51.1% after layout) | full2 build |
| aspect ratio | at most 1.2 | 1.0 (228.15 um square core, 232.47 um die) | full2 |
| signal layers | M1 to M7, M8/M9 power only | M2 to M7 | full2 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, LVS 7 of 7, 0 router violations | full2 |
| planned size | about 46,000 cells | 60,886 cells at synthesis with 12 levels | full2, `runs/001` |
| `events_per_kcycle` | at least 500 | 500 | full2 bench |
| `releases_per_kcycle` | at least 1,000 | 1,000 | full2 bench |
| `print_to_release_cycles` | at most 10 | 10 | full2 bench |
| coverage | 90% of lines and branches | 99.7% lines, 99.4% branches | bench770 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | bench770, CI |
| scan chains | every flop on a chain | 15,172 of 15,172 in 8 chains, shift test passes | full2 build |

Slack through a macro, power and IR drop rest on the macros' typical-only timing view and stated power, so they
are estimates. The hold slack at FF is thin (+0.9 ps at 770 MHz). The runs are in `runs/`.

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
