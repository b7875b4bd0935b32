#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_routes  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


def write(path, text):
    with open(path, "w") as out:
        out.write(text)


def replace_once(text, old, new, what):
    if old not in text:
        sys.exit(f"check_faults_800c: cannot make the case '{what}'")
    return text.replace(old, new, 1)


def component_line(text, test):
    start, end = def_routes.section_span(text, "COMPONENTS")
    for line in text[start:end].splitlines(keepends=True):
        words = line.split()
        if len(words) > 2 and words[0] == "-" and test(words[1], words[2], line):
            return line
    sys.exit("check_faults_800c: no component for a case")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the 800b layout")
    parser.add_argument("design", help="DEF of the 800c layout")
    parser.add_argument("--nets", required=True, help="the changed nets of the 800c stage")
    parser.add_argument("--routed", action="append", required=True, help="DEF of each routing pass of the stage")
    parser.add_argument("--netlist", required=True, help="the 800c netlist, which already holds the term")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--held", required=True)
    parser.add_argument("--rewired", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    design = def_routes.read(args.design)
    with open(args.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    lefs = [word for lef in args.lef for word in ("--lef", lef)]
    report = [sys.executable, os.path.join(HERE, "metal_eco_report.py"), args.start, None] + lefs + \
        ["--held", args.held, "--nets", args.nets] + [word for pattern in args.rewired for word in ("--rewired", pattern)]

    cases = []

    # A standard cell moved by one site.
    line = component_line(design, lambda name, master, line: not name.startswith("spare_") and "PLACED" in line
                          and not re.match(r"(TAPCELL|FILLER|DECAP|fakeram)", master))
    point = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
    moved = line.replace(point.group(0), f"( {int(point.group(1)) + 54} {point.group(2)} )", 1)
    cases.append(("a cell moved by one site", "moved.def", replace_once(design, line, moved, "moved")))

    # A spare inverter of another size.
    line = component_line(design, lambda name, master, line: name.startswith("spare_") and master.startswith("INVx2_"))
    cases.append(("a spare resized", "resized.def",
                  replace_once(design, line, line.replace("INVx2_", "INVx3_", 1), "resized")))

    # A filler cell removed.
    line = component_line(design, lambda name, master, line: master.startswith("FILLER"))
    text = replace_once(design, line, "", "fill")
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = text.replace(count.group(0), f"COMPONENTS {int(count.group(1)) - 1} ;", 1)
    cases.append(("a filler cell removed", "fill.def", text))

    # An M5 wire of a held net one site longer.
    for name, entry in def_routes.net_entries(design):
        if name in changed:
            continue
        wire = re.search(r"NEW M5 \( (-?\d+) (-?\d+) \) \( \* (-?\d+) \)", entry)
        if wire:
            longer = wire.group(0).replace(f"( * {wire.group(3)} )", f"( * {int(wire.group(3)) + 54} )")
            cases.append(("an M5 wire of a held net changed", "m5.def",
                          replace_once(design, entry, entry.replace(wire.group(0), longer, 1), "M5")))
            break

    failures = []
    for label, file_name, text in cases:
        path = os.path.join(args.out, file_name)
        write(path, text)
        command = list(report)
        command[3] = path
        result = subprocess.run(command, capture_output=True, text=True)
        os.remove(path)
        verdict = [line for line in result.stdout.splitlines() if line.startswith("metal_eco_report:")]
        print(f"metal_eco_report, {label}: exit {result.returncode}; {' '.join(verdict[:2])}")
        if result.returncode != 1:
            failures.append(f"metal_eco_report passed {label}")

    # The splice with one changed net left off the list.
    short = os.path.join(args.out, "short_nets.txt")
    write(short, "\n".join(changed[1:]) + "\n")
    command = [sys.executable, os.path.join(HERE, "splice_routes.py"), args.start, short] + \
        [word for path in args.routed for word in ("--routed", path)] + lefs + \
        ["--out", os.path.join(args.out, "short.def")]
    result = subprocess.run(command, capture_output=True, text=True)
    print(f"splice_routes, the changed net {changed[0]} left off: exit {result.returncode}; "
          f"{result.stdout.strip().splitlines()[-1] if result.stdout.strip() else result.stderr.strip()}")
    if result.returncode != 1:
        failures.append("splice_routes passed a list without a changed net")

    # The term finder on a netlist whose register already takes STATUS[1].
    command = [sys.executable, os.path.join(HERE, "status_terms.py"), args.netlist,
               "--out", os.path.join(args.out, "terms.tcl")] + [word for lib in args.lib for word in ("--lib", lib)]
    result = subprocess.run(command, capture_output=True, text=True)
    print(f"status_terms, the 800c netlist: exit {result.returncode}; {result.stderr.strip() or result.stdout.strip()}")
    if result.returncode != 1:
        failures.append("status_terms passed a netlist that already reads seq_pending as STATUS[1]")

    if failures:
        print("check_faults_800c: FAIL, " + "; ".join(failures))
        return 1
    print(f"check_faults_800c: PASS, every check refused its bad input ({len(cases) + 2} cases)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
