#!/usr/bin/env python3

import argparse
import math
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT = re.compile(r"_ASAP7_75t_SL$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_layout(path, with_spare_pins=True):
    """Cells as components() gives them, and the net on each pin of a spare cell."""
    with open(path) as handle:
        text = handle.read()
    return components(text), spare_pins(text) if with_spare_pins else {}


def spare_pins(text):
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if section is None:
        if re.search(r"^\s*-\s+spare_", text, re.M):
            raise ValueError("spare cells, but no NETS section")
        return {}
    pins = {}
    for entry in section.group(1).split(";\n"):
        head = re.split(r"\s\+\s", entry.strip(), maxsplit=1)[0]
        if "spare_" not in head or not head.startswith("-"):
            continue
        name = head.split()[1]
        for inst, pin in CONNECTION.findall(head):
            if inst.startswith("spare_"):
                pins[(inst, pin)] = name
    return pins


def components(text):
    """Instance name to (master, place) for every cell but taps and fill."""
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        raise ValueError("no COMPONENTS section")
    cells = {}
    for entry in section.group(1).split(";"):
        match = COMPONENT.search(entry)
        if match is None:
            continue
        name, master, rest = match.groups()
        if PHYSICAL.match(master):
            continue
        place = PLACEMENT.search(rest)
        cells[name] = (master, place.groups()[1:] if place else None)
    if not cells:
        raise ValueError("no cells")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen", help="DEF of the frozen layout")
    parser.add_argument("design", help="DEF after an ECO round")
    parser.add_argument("--touch-limit", type=float, default=4.0,
                        help="largest share of cells added, removed or moved, in percent")
    parser.add_argument("--slvt-limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--remaining", action="store_true", help="print only the cells that may still change")
    parser.add_argument("--by-master", action="store_true", help="also list the added cells by master")
    parser.add_argument("--used-spares", default="",
                        help="comma-separated spares that a metal-only ECO wired in; only their connections may change")
    args = parser.parse_args()
    used_spares = {name for name in args.used_spares.split(",") if name}

    try:
        frozen, frozen_pins = read_layout(args.frozen, not args.remaining)
        design, design_pins = read_layout(args.design, not args.remaining)
    except (OSError, ValueError) as error:
        print(f"eco_report: cannot read the layouts: {error}", file=sys.stderr)
        return 2

    added = [name for name in design if name not in frozen]
    removed = [name for name in frozen if name not in design]
    resized = []
    moved = []
    for name, (master, place) in design.items():
        if name not in frozen:
            continue
        if frozen[name][0] != master:
            resized.append(name)
        if frozen[name][1] != place:
            moved.append(name)
    # The budget counts cells added, removed or moved. A cell given another master in its place, such as a Vt
    # swap, is counted apart; one that also moved counts as moved.
    touched = len(added) + len(removed) + len(moved)
    allowed = math.floor(args.touch_limit / 100.0 * len(frozen))

    if args.remaining:
        print(max(0, allowed - touched))
        return 0

    cells = [master for master, _ in design.values() if not master.startswith("fakeram")]
    slvt = sum(1 for master in cells if SLVT.search(master))
    slvt_share = 100.0 * slvt / len(cells)
    touched_share = 100.0 * touched / len(frozen)

    print(f"frozen cells {len(frozen)}, cells now {len(design)} (taps and fill aside)")
    print(f"{'change':<10}{'cells':>8}{'share':>9}")
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        print(f"{label:<10}{len(names):>8}{100.0 * len(names) / len(frozen):>8.2f}%")
    unchanged = len(frozen) - len(removed) - len(set(resized) | set(moved))
    print(f"{'unchanged':<10}{unchanged:>8}{100.0 * unchanged / len(frozen):>8.2f}%")
    print(f"{'touched':<10}{touched:>8}{touched_share:>8.2f}%  (added, removed or moved; limit {args.touch_limit:.2f}%, "
          f"{allowed} cells)")
    print(f"SLVT {slvt} of {len(cells)} standard cells, {slvt_share:.2f}% (limit {args.slvt_limit:.2f}%)")
    if args.by_master:
        counts = {}
        for name in added:
            counts[design[name][0]] = counts.get(design[name][0], 0) + 1
        print("added by master:")
        for master, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
            print(f"  {count:>5}  {master}")

    # Spares keep their count, place and master in every ECO, and their connections unless named as used.
    frozen_spares = {name for name in frozen if name.startswith("spare_")}
    design_spares = {name for name in design if name.startswith("spare_")}
    spare_faults = [f"spare {name} removed" for name in sorted(frozen_spares - design_spares)]
    spare_faults += [f"spare {name} added" for name in sorted(design_spares - frozen_spares)]
    for name in sorted(frozen_spares & design_spares):
        if frozen[name][0] != design[name][0]:
            spare_faults.append(f"spare {name} is {design[name][0]}, was {frozen[name][0]}")
        if frozen[name][1] != design[name][1]:
            spare_faults.append(f"spare {name} moved")
    rewired = sorted({inst for inst, pin in set(frozen_pins) | set(design_pins)
                      if frozen_pins.get((inst, pin)) != design_pins.get((inst, pin))})
    spare_faults += [f"spare {name} rewired, but not named as used" for name in rewired if name not in used_spares]
    spare_faults += [f"spare {name} named as used, but not rewired" for name in sorted(used_spares - set(rewired))]
    print(f"spares {len(design_spares)} (frozen {len(frozen_spares)}), rewired: {', '.join(rewired) or 'none'}")

    faults = []
    if spare_faults:
        faults.append(f"{len(spare_faults)} spare changes ({'; '.join(spare_faults[:5])})")
    if touched_share > args.touch_limit:
        faults.append(f"{touched_share:.2f}% of cells touched")
    if slvt_share > args.slvt_limit:
        faults.append(f"SLVT share {slvt_share:.2f}%")
    if faults:
        print("eco_report: FAIL, " + ", ".join(faults))
        return 1
    print("eco_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
