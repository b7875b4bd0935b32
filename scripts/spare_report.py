#!/usr/bin/env python3
"""Count the spare cells of a layout, measure how far the standard cells lie from them and check their ties."""
import argparse
import glob
import math
import os
import re
import sys
from collections import Counter, defaultdict

LIMIT_UM = 20.0
SPARE = re.compile(r"^(spare_\d\d_\d\d)_([a-z0-9]+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MIX = {
    "tie": "TIELOx1_ASAP7_75t_L", "inv0": "INVx2_ASAP7_75t_L", "inv1": "INVx2_ASAP7_75t_L",
    "nand0": "NAND2x1_ASAP7_75t_L", "nand1": "NAND2x1_ASAP7_75t_L", "nor0": "NOR2x1_ASAP7_75t_L",
    "nor1": "NOR2x1_ASAP7_75t_L", "and": "AND2x2_ASAP7_75t_L", "or": "OR2x2_ASAP7_75t_L",
    "ao22": "AO22x1_ASAP7_75t_L", "oa21": "OA21x2_ASAP7_75t_L", "buf0": "BUFx4f_ASAP7_75t_L",
    "buf1": "BUFx4f_ASAP7_75t_L", "dff": "SDFHx1_ASAP7_75t_L",
}
CLOCK_GATE = ("icg", "ICGx2_ASAP7_75t_L")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


# LEF
def read_masters(platform):
    """Master name to (width, height, {pin: direction}), from every LEF of the platform."""
    masters = {}
    files = glob.glob(os.path.join(platform, "lef", "*.lef"))
    if not files:
        raise OSError(f"no LEF under {platform}/lef")
    for path in files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters.setdefault(macro, [0.0, 0.0, {}])
                elif words[0] == "SIZE" and macro:
                    masters[macro][0], masters[macro][1] = float(words[1]), float(words[3])
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    masters[macro][2][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return masters


# DEF
def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if match is None:
        raise ValueError(f"no {name} section")
    return match.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units is None:
        raise ValueError(f"{path} has no UNITS")
    scale = float(units.group(1))

    cells = {}
    for entry in section(text, "COMPONENTS").split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = PLACEMENT.search(entry)
        if place is None:
            raise ValueError(f"{words[1]} is not placed")
        cells[words[1]] = (words[2], int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
    if not cells:
        raise ValueError(f"{path} has no cells")

    # Only nets that reach a spare are read in full; every other net is reduced to what the checks need.
    pins = {}
    spare_nets = {}
    scan_nets = set()
    clock_nets = set()
    for entry in section(text, "NETS").split(";\n"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        name = head.split()[1]
        connections = CONNECTION.findall(head)
        if re.search(r"\+\s+USE\s+CLOCK", entry):
            clock_nets.add(name)
        for inst, pin in connections:
            if (inst == "PIN" and re.match(r"scan_(in|out|en)\b", pin)) \
                    or (pin in ("SI", "SE") and not inst.startswith("spare_")):
                scan_nets.add(name)
        if "spare_" in head:
            spare_nets[name] = connections
            for inst, pin in connections:
                if inst.startswith("spare_"):
                    pins[(inst, pin)] = name
    return cells, pins, spare_nets, scan_nets, clock_nets


# REPORT
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF of the layout")
    parser.add_argument("--reference", help="DEF whose spares must stand unchanged in the layout")
    parser.add_argument("--used", default="", help="comma-separated spares that a metal-only ECO wired in")
    parser.add_argument("--limit", type=float, default=LIMIT_UM, help="largest distance to a cluster, um")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()
    used_names = {name for name in args.used.split(",") if name}

    try:
        masters = read_masters(args.platform)
        cells, pins, spare_nets, scan_nets, clock_nets = read_def(args.design)
        reference = read_def(args.reference)[0] if args.reference else None
    except (OSError, ValueError, IndexError) as error:
        print(f"spare_report: can't read the inputs: {error}")
        return 2
    faults = []

    # Spares by cluster
    clusters = defaultdict(dict)
    for name, (master, x, y, orient) in cells.items():
        match = SPARE.match(name)
        if match:
            clusters[match.group(1)][match.group(2)] = name
        elif name.startswith("spare_"):
            faults.append(f"{name} is named as a spare but fits no cluster")
    spares = {name: cells[name] for cluster in clusters.values() for name in cluster.values()}
    if not spares:
        faults.append("the layout holds no spare cells")
    unknown = sorted({master for master, _, _, _ in cells.values() if master not in masters})
    if unknown:
        print(f"spare_report: no LEF size for {', '.join(unknown[:5])}")
        return 2

    for cluster, members in sorted(clusters.items()):
        for suffix, master in list(MIX.items()) + [CLOCK_GATE]:
            name = f"{cluster}_{suffix}"
            if suffix not in members:
                if suffix != CLOCK_GATE[0]:
                    faults.append(f"{cluster} has no {suffix}")
            elif cells[name][0] != master:
                faults.append(f"{name} is {cells[name][0]}, not {master}")
        for suffix in members:
            if suffix not in MIX and suffix != CLOCK_GATE[0]:
                faults.append(f"{cluster}_{suffix} is no cell of the mix")

    # Cluster centres: the middle of the bounding box of each cluster's cells
    centres = {}
    for cluster, members in clusters.items():
        boxes = []
        for name in members.values():
            master, x, y, _ = cells[name]
            width, height = masters[master][:2]
            boxes.append((x, y, x + width, y + height))
        centres[cluster] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)

    # Coverage of every standard cell
    points = list(centres.values())
    farthest = (0.0, None, None)
    for name, (master, x, y, _) in cells.items():
        if PHYSICAL.match(master) or master.startswith("fakeram") or not points:
            continue
        width, height = masters[master][:2]
        cx, cy = x + width / 2, y + height / 2
        nearest = min(points, key=lambda point: (point[0] - cx) ** 2 + (point[1] - cy) ** 2)
        distance = math.hypot(nearest[0] - cx, nearest[1] - cy)
        if distance > farthest[0]:
            farthest = (distance, name, nearest)
    if farthest[0] > args.limit:
        faults.append(f"{farthest[1]} lies {farthest[0]:.1f} um from the nearest cluster, over {args.limit:.0f} um")

    # Ties, scan chains and clock nets
    used = set()
    untied = []
    for cluster, members in sorted(clusters.items()):
        tie_net = f"{cluster}_lo"
        tie = members.get("tie")
        if tie and pins.get((tie, "L")) != tie_net:
            faults.append(f"{tie}/L does not drive {tie_net}")
        for inst, pin in spare_nets.get(tie_net, []):
            if inst == "PIN" or not inst.startswith(cluster + "_"):
                faults.append(f"{tie_net} reaches {inst}/{pin} outside its cluster")
        for suffix, name in sorted(members.items()):
            if suffix == "tie":
                continue
            directions = masters[cells[name][0]][2]
            outputs = [pin for pin, direction in directions.items() if direction == "OUTPUT"]
            inputs = [pin for pin, direction in directions.items() if direction == "INPUT"]
            if any((name, pin) in pins for pin in outputs):
                used.add(name)
            off = [pin for pin in inputs if pins.get((name, pin)) != tie_net]
            if off:
                untied.append((name, off))
                if name not in used:
                    faults.append(f"{name} is unused, but {', '.join(off)} not on {tie_net}")
    for (inst, pin), net in sorted(pins.items()):
        if net in scan_nets:
            faults.append(f"{inst}/{pin} is on the scan net {net}")
        if net in clock_nets:
            faults.append(f"{inst}/{pin} is on the clock net {net}")
    for name in sorted(used - used_names):
        faults.append(f"{name} is wired in, but not named as used")
    for name in sorted(used_names - used):
        faults.append(f"{name} is named as used, but its output is open")

    # Against the reference layout
    if reference is not None:
        before = {name: value for name, value in reference.items() if name.startswith("spare_")}
        if not before:
            faults.append("the reference layout holds no spare cells")
        for name in sorted(set(before) - set(spares)):
            faults.append(f"{name} is missing")
        for name in sorted(set(spares) - set(before)):
            faults.append(f"{name} is new")
        for name in sorted(set(before) & set(spares)):
            if before[name][0] != spares[name][0]:
                faults.append(f"{name} is {spares[name][0]}, was {before[name][0]}")
            if before[name][1:] != spares[name][1:]:
                faults.append(f"{name} moved from ({before[name][1]:.3f}, {before[name][2]:.3f}) {before[name][3]} "
                              f"to ({spares[name][1]:.3f}, {spares[name][2]:.3f}) {spares[name][3]}")

    print(f"spares: {len(spares)} cells in {len(clusters)} clusters")
    print(f"{'master':<24}{'cells':>6}")
    for master, count in sorted(Counter(value[0] for value in spares.values()).items()):
        print(f"{master:<24}{count:>6}")
    print(f"{'cluster':<14}{'cells':>6}{'x (um)':>9}{'y (um)':>9}")
    for cluster in sorted(clusters):
        print(f"{cluster:<14}{len(clusters[cluster]):>6}{centres[cluster][0]:>9.2f}{centres[cluster][1]:>9.2f}")
    if farthest[1]:
        print(f"farthest cell: {farthest[1]}, {farthest[0]:.2f} um from the cluster at "
              f"({farthest[2][0]:.2f}, {farthest[2][1]:.2f}) (limit {args.limit:.0f} um)")
    print(f"used spares: {', '.join(sorted(used)) or 'none'}")
    for name, off in untied:
        print(f"off the tie net: {name} {' '.join(off)}")
    if reference is not None:
        print(f"reference: {args.reference}")
    for fault in faults[:50]:
        print(f"FAIL {fault}")
    if len(faults) > 50:
        print(f"FAIL and {len(faults) - 50} more")
    print("spare_report: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
