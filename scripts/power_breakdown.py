#!/usr/bin/env python3
"""Break a sign-off run's power down by group, unit, register and clock gating."""
import argparse
import collections
import json
import math
import re
import sys
import tomllib
from pathlib import Path

TOLERANCE = 0.005
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ROOTS = ("clk", "cfg_clk")
BUFFER = re.compile(r"(BUF|INV|HB|CKINV)")
FLOP = re.compile(r"(DFF|SDF|DLL|DHL|ASYNC_DFF)")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
KINDS = ["clock buffer", "clock gate", "flop", "logic", "macro"]
GROUP_OF = {"clock buffer": "clock", "clock gate": "clock", "flop": "sequential", "logic": "combinational",
            "physical": "combinational", "macro": "macro"}
# Top-level cells carry no unit; their names tell which step of the flow made them.
FAMILIES = [(r"clkbuf_|clk_macro_buf_|clk_trunk_buf_", "(clock tree)"), (r"hold\d+$", "(hold repair)"),
            (r"(rebuffer|remap)\d+$", "(timing repair)"), (r"load_slew\d+$", "(slew repair)"),
            (r"(input|output)\d+$", "(port buffers)"), (r"_\d+_(_\d+)?$", "(flattened logic)"),
            (r"FILLER_|TAP_TAPCELL_|PHY_EDGE_ROW_", "(physical)")]


class BadInput(Exception):
    pass


def need(path):
    if not path.is_file():
        raise BadInput(f"missing input file {path}")
    return path


def kind_of(cell):
    if cell.startswith("fakeram"):
        return "macro"
    if PHYSICAL.match(cell):
        return "physical"
    if cell.startswith("ICG"):
        return "clock gate"
    if FLOP.match(cell):
        return "flop"
    return "logic"  # a buffer becomes a clock buffer once the trace reaches it


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return next((family for pattern, family in FAMILIES if re.match(pattern, name)), "(other)")
    if parts[0] in ("u_ladder", "u_store") and len(parts) > 2:
        return parts[0] + "." + re.sub(r"\[\d+\]", "[*]", parts[1])
    return parts[0]


def register_of(name):
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$_\w*$", "", name))


def read_power(path):
    rows = []
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise BadInput(f"{path}:1: the header is {header}, not {HEADER}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise BadInput(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}: {line.strip()[:100]!r}")
            try:
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                raise BadInput(f"{path}:{number}: a power that is not a number: {line.strip()[:100]!r}") from None
            if not all(map(math.isfinite, watts)):
                raise BadInput(f"{path}:{number}: a power that is not finite: {line.strip()[:100]!r}")
            rows.append((fields[0], fields[1], *watts))
    if not rows:
        raise BadInput(f"{path} has no instances")
    return rows


def read_netlist(path):
    """{instance: (cell, {pin: net})} and {net: [(instance, pin)]}, with the backslashes of escaped names dropped."""
    text = need(path).read_text()
    cells, loads = {}, collections.defaultdict(list)
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*$", re.M | re.S)
    for cell, name, body in statement.findall(text):
        if cell == "module":
            continue
        name, pins = name.replace("\\", ""), {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            nets = [net.replace("\\", "") for net in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", expression)]
            pins[pin] = nets[0] if len(nets) == 1 else None
            for net in nets:
                loads[net].append((name, pin))
        cells[name] = (cell, pins)
    if not cells:
        raise BadInput(f"{path} holds no instances")
    return cells, loads


def trace_clocks(cells, loads):
    """Follow each clock port through buffers, inverters and clock gates to the clock pins it reaches."""
    tree, sinks, strays = {}, {}, collections.Counter()
    stack = [(root, root, None) for root in ROOTS if root in loads]
    if len(stack) != len(ROOTS):
        raise BadInput(f"the netlist has no net for the clock port(s) {[root for root in ROOTS if root not in loads]}")
    seen = set()
    while stack:
        net, root, gate = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            cell, pins = cells[name]
            if BUFFER.match(cell) and pin == "A":
                tree[name] = ("clock buffer", root)
                stack.append((pins.get("Y"), root, gate))
            elif cell.startswith("ICG") and pin == "CLK":
                tree[name] = ("clock gate", root)
                stack.append((pins.get("GCLK"), root, name))
            elif (FLOP.match(cell) and pin == "CLK") or (cell.startswith("fakeram") and pin == "clk"):
                sinks[name] = (root, gate)
            elif pin not in OUTPUTS:
                strays[f"{cell}.{pin}"] += 1
    return tree, sinks, strays


def read_activity(path):
    """{pin: toggles per second} for clock pins and clock ports, or None without the file."""
    if not path.is_file():
        return None
    found = {}
    line = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) \S+\}$')
    with open(path) as stream:
        for text in stream:
            if (match := line.match(text)):
                pin = re.sub(r"\\(.)", r"\1", match[1])
                if pin.endswith((".CLK", ".clk", ".GCLK")) or pin in ROOTS:
                    try:
                        found[pin] = float(match[2])
                    except ValueError:
                        raise BadInput(f"{path}: a toggle rate that is not a number: {text.strip()[:100]!r}") from None
    return found


def stated_macro_mw(config):
    try:
        data = tomllib.loads(need(config).read_text())
    except tomllib.TOMLDecodeError as error:
        raise BadInput(f"{config}: {error}") from None
    stated = data.get("power", {}).get("macro_mw")
    if stated is None:
        raise BadInput(f"{config} has no [power] macro_mw")
    if not all(isinstance(value, (int, float)) and value >= 0 for value in stated.values()):
        raise BadInput(f"{config}: [power] macro_mw must give each macro a number of mW")
    return stated


def table(header, rows):
    """A reStructuredText simple table; numbers are right-aligned."""
    cells = [[str(value) for value in row] for row in [header] + rows]
    cells = [[row[0] or "-"] + row[1:] for row in cells]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                         for column, (value, width) in enumerate(zip(row, widths))).rstrip()

    return "\n".join([rule, line(cells[0]), rule, *map(line, cells[1:]), rule, ""])


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("run", type=Path, help="sign-off run folder, e.g. build/signoff/snipefly_tob")
    parser.add_argument("config", type=Path, help="the run's configuration, e.g. signoff/snipefly_tob.toml")
    parser.add_argument("--out", type=Path, help="write the tables here instead of to stdout")
    args = parser.parse_args()

    rows = read_power(args.run / "power" / "instances.tsv")
    figures = json.loads(need(args.run / "report.json").read_text()).get("figures", {})
    cells, loads = read_netlist(args.run / "layout" / "final.v")
    tree, sinks, strays = trace_clocks(cells, loads)
    activity = read_activity(args.run / "activity" / "activity.tcl")
    stated = stated_macro_mw(args.config)

    kinds = {name: tree.get(name, (kind_of(cell),))[0] for name, cell, *_ in rows}
    parts = collections.defaultdict(lambda: [0.0] * 4)  # group: internal, switching, leakage, total (W)
    by_unit = collections.defaultdict(collections.Counter)  # unit: {kind: W}
    count = collections.Counter()
    registers = collections.defaultdict(lambda: [0, 0.0, 0])  # register: flops, W, gated
    macros = collections.Counter()
    for name, cell, *watts in rows:
        kind = kinds[name]
        count[kind] += 1
        for column, value in enumerate(watts):
            parts[GROUP_OF[kind]][column] += value
        by_unit[unit_of(name)][kind] += watts[3]
        by_unit[unit_of(name)]["cells"] += 1
        if kind == "flop":
            register = registers[register_of(name)]
            register[0] += 1
            register[1] += watts[3]
            register[2] += bool(sinks.get(name, (None, None))[1])
        if kind == "macro":
            macros[cell] += 1
            by_unit[unit_of(name)]["stated"] += stated.get(cell, 0) / 1e3
    if unknown := sorted(set(stated) - set(macros)):
        print(f"warning: [power] macro_mw names {unknown}, which the run has no instance of", file=sys.stderr)
    stated_w = sum(stated.get(cell, 0) * copies for cell, copies in macros.items()) / 1e3
    notes = []
    if physical := sum(watts[3] for name, cell, *watts in rows if kinds[name] == "physical"):
        notes.append(f"physical cells draw {mw(physical)} mW, counted as combinational")
    names = {name for name, *_ in rows}
    if missing := [name for name in cells if name not in names]:
        notes.append(f"{len(missing)} netlist instances have no power row, e.g. {missing[:3]}")
    if extra := [name for name, cell, *_ in rows if name not in cells and kinds[name] != "physical"]:
        notes.append(f"{len(extra)} powered instances are not in the netlist, e.g. {extra[:3]}")

    # (a) groups, and the cross-check against report.json.
    out = [f"Power breakdown of {args.run}", "=" * (19 + len(str(args.run))), "",
           "Written by scripts/power_breakdown.py from the run's power/instances.tsv, report.json and layout/final.v.", "",
           f"Stated macro power from {args.config}: " + ", ".join(f"{cell} {value:g} mW x {macros[cell]}" for cell, value in stated.items()), ""]
    macro_total = parts["macro"][3] + stated_w
    mine = {"clock": parts["clock"][3], "sequential": parts["sequential"][3], "combinational": parts["combinational"][3],
            "macro": macro_total, "internal": sum(p[0] for p in parts.values()), "switching": sum(p[1] for p in parts.values()),
            "leakage": sum(p[2] for p in parts.values())}
    mine[""] = sum(p[3] for p in parts.values()) + stated_w
    lines, failed = [], []
    for key, watts in mine.items():
        figure = f"{key}_power_mw" if key else "power_mw"
        reported = figures.get(figure)
        if not isinstance(reported, (int, float)):
            failed.append(f"{figure} missing from report.json")
            lines.append([figure, mw(watts), "-", "-", "MISSING"])
            continue
        off = (watts * 1e3 - reported) / reported if reported else math.inf
        ok = abs(off) <= TOLERANCE
        if not ok:
            failed.append(f"{figure}: {watts * 1e3:.4f} mW here, {reported:.4f} in report.json ({100 * off:+.2f}%)")
        lines.append([figure, f"{watts * 1e3:.4f}", f"{reported:.4f}", f"{100 * off:+.3f}%", "ok" if ok else "FAIL"])
    group_rows = [[group, *map(mw, parts[group])] for group in ("clock", "sequential", "combinational")]
    group_rows.append(["macro (Liberty)", *map(mw, parts["macro"])])
    group_rows.append(["macro (stated, TOML)", "-", "-", "-", mw(stated_w)])
    total = [sum(p[column] for p in parts.values()) for column in range(4)]
    group_rows.append(["total", *map(mw, total[:3]), mw(total[3] + stated_w)])
    out += ["Power by group (mW)", "-------------------", "",
            "clock = clock buffers + clock gates; sequential = flip-flops; combinational = logic and physical cells.", "",
            table(["group", "internal", "switching", "leakage", "total"], group_rows),
            "Cross-check against report.json (tolerance 0.5%)", "-------------------------------------------------", "",
            table(["figure", "here", "report.json", "difference", "check"], lines)]

    # (b) unit x kind.
    unit_rows = sorted(by_unit.items(), key=lambda item: -sum(item[1][kind] for kind in KINDS + ["stated"]))
    out += ["Power by unit and kind (mW)", "---------------------------", "",
            "Units in brackets are top-level cells, named by the flow step that made them. macro = Liberty; stated = [power] macro_mw.", "",
            table(["unit", "cells", *KINDS, "stated", "total"],
                  [[unit, counts["cells"], *(mw(counts[kind]) for kind in KINDS), mw(counts["stated"]),
                    mw(sum(counts[kind] for kind in KINDS + ["stated"]))] for unit, counts in unit_rows])]

    # (c) the largest registers.
    top = sorted(registers.items(), key=lambda item: -item[1][1])[:15]
    out += ["Largest 15 register groups by flip-flop power", "---------------------------------------------", "",
            table(["register", "flops", "gated", "mW"], [[name, flops, gated, f"{watts * 1e3:.4f}"] for name, (flops, watts, gated) in top])]

    # (d) the clock-gated share per unit.
    share = collections.defaultdict(lambda: [0, 0, 0.0, 0, collections.Counter(), 0.0, 0.0])  # flops, gated, CLK rate sum, rated, roots, W, gated W
    for name, cell, *watts in rows:
        if kinds[name] != "flop":
            continue
        entry = share[unit_of(name)]
        root, gate = sinks.get(name, ("unreached", None))
        entry[0] += 1
        entry[1] += gate is not None
        entry[4][root] += 1
        entry[5] += watts[3]
        entry[6] += watts[3] if gate is not None else 0.0
        if activity and root in activity and activity[root] and f"{name}.CLK" in activity:
            entry[2] += activity[f"{name}.CLK"] / activity[root]
            entry[3] += 1
    total_share = [sum(entry[column] for entry in share.values()) for column in range(4)]
    total_share.append(sum((entry[4] for entry in share.values()), collections.Counter()))
    total_share += [sum(entry[column] for entry in share.values()) for column in (5, 6)]

    def share_row(unit, entry):
        flops, gated, rate, rated, roots, watts, gated_watts = entry
        return [unit, flops, gated, f"{100 * gated / flops:.1f}", f"{100 * rate / rated:.1f}" if rated else "-",
                mw(gated_watts), mw(watts - gated_watts),
                ", ".join(f"{root} {number}" for root, number in sorted(roots.items()))]

    out += ["Clock-gated flip-flops by unit", "------------------------------", "",
            "gated = the CLK pin is reached through a clock gate (ICG). CLK activity = the flops' mean clock-pin toggle rate "
            "in the workload, as a share of their clock port's.", "",
            table(["unit", "flops", "gated", "gated %", "CLK activity %", "gated mW", "ungated mW", "clock roots"],
                  [share_row(unit, entry) for unit, entry in sorted(share.items(), key=lambda item: -item[1][0])]
                  + [share_row("total", total_share)])]

    # The trace itself.
    trace = [f"cells: " + ", ".join(f"{kind} {count[kind]}" for kind in KINDS + ["physical"]),
             f"clock trace from {', '.join(ROOTS)} on layout/final.v: {sum(k == 'clock buffer' for k, _ in tree.values())} buffers/inverters, "
             f"{sum(k == 'clock gate' for k, _ in tree.values())} clock gates, {len(sinks)} clock pins of flops and macros reached",
             f"flops whose clock pin the trace does not reach: {count['flop'] - sum(1 for n in sinks if kinds.get(n) == 'flop')}",
             f"clock gates the trace does not reach: {count['clock gate'] - sum(1 for k, _ in tree.values() if k == 'clock gate')}",
             "clock nets also reach: " + (", ".join(f"{pin} x{number}" for pin, number in strays.most_common()) or "nothing else")]
    log = args.run / "power" / "clocks.log"
    if log.is_file():  # the sign-off's own list: the cells whose outputs carry a clock in the timer
        timer = set(re.findall(r"^GROUP clock (\S+)$", log.read_text(), re.M))
        trace.append(f"against the timer's clock cells in power/clocks.log: {len(timer & tree.keys())} in both, "
                     f"{len(tree.keys() - timer)} only traced here, {len(timer - tree.keys())} only in the timer")
    out += ["Notes", "-----", "", *(f"- {line}" for line in trace + notes), ""]

    document = "\n".join(out)
    if args.out:
        args.out.write_text(document)
        print(f"wrote {args.out}")
        print("\n".join(out[out.index("Cross-check against report.json (tolerance 0.5%)"):][:4]))
    else:
        print(document)
    if failed:
        print("power_breakdown: the group totals do not match report.json:\n  " + "\n  ".join(failed), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BadInput as error:
        print(f"power_breakdown: error: {error}", file=sys.stderr)
        sys.exit(2)
