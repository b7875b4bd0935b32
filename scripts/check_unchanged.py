#!/usr/bin/env python3
"""Compare the outline, pins, macros and power grid of two DEF files of one block."""
import argparse
import re
import sys


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if match is None:
        raise ValueError(f"no {name} section")
    return match.group(1)


def parts(path):
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA .*?;", text, re.M)
    if die is None:
        raise ValueError("no DIEAREA")
    macros = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(fakeram\S*)(.*)", entry, re.S)
        if match:
            macros[match.group(1)] = (match.group(2), " ".join(match.group(3).split()))
    if not macros:
        raise ValueError("no macros")
    pins = " ".join(section(text, "PINS").split())
    grid = {}
    for entry in section(text, "SPECIALNETS").split(";"):
        words = entry.split()
        if len(words) > 1 and words[0] == "-":
            grid[words[1]] = " ".join(words)
    if not grid:
        raise ValueError("no supply nets")
    return {"outline": die.group(0), "pins": pins, "macros": macros, "grid": grid}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the layout that the change started from")
    parser.add_argument("design", help="DEF after the change")
    args = parser.parse_args()
    try:
        start = parts(args.start)
        design = parts(args.design)
    except (OSError, ValueError) as error:
        print(f"check_unchanged: cannot read the layouts: {error}", file=sys.stderr)
        return 2

    faults = []
    if start["outline"] != design["outline"]:
        faults.append("the outline differs")
    if start["pins"] != design["pins"]:
        faults.append("the pins differ")
    for name in sorted(set(start["macros"]) | set(design["macros"])):
        if start["macros"].get(name) != design["macros"].get(name):
            faults.append(f"macro {name} differs")
    for net in sorted(set(start["grid"]) | set(design["grid"])):
        if start["grid"].get(net) != design["grid"].get(net):
            faults.append(f"supply net {net} differs")
    print(f"outline, {len(design['macros'])} macros, pins and supply nets {', '.join(sorted(design['grid']))} "
          f"compared")
    if faults:
        print("check_unchanged: FAIL, " + "; ".join(faults[:10]))
        return 1
    print("check_unchanged: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
