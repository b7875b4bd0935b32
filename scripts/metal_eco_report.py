#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_routes  # noqa: E402


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = def_routes.read(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def centre(cell, sizes, units):
    master, place = cell
    point = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", place)
    if point is None:
        return None
    width, height = sizes.get(master, (0.0, 0.0))
    return (int(point.group(1)) / units + width / 2, int(point.group(2)) / units + height / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the layout that the change started from")
    parser.add_argument("design", help="DEF after the change")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF (repeatable)")
    parser.add_argument("--held", default="", help="comma-separated layers that must not change")
    parser.add_argument("--nets", help="file of the nets that the change may rewire and reroute, one a line")
    parser.add_argument("--rewired", action="append", default=[],
                        help="instance pattern of cells that the change may rewire (repeatable)")
    args = parser.parse_args()

    try:
        start_text = def_routes.read(args.start)
        design_text = def_routes.read(args.design)
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design_text).group(1))
        start_cells = def_routes.components(start_text)
        design_cells = def_routes.components(design_text)
        vias = def_routes.via_layers(design_text, args.lef)
        vias.update(def_routes.via_layers(start_text, []))
        sizes = cell_sizes(args.lef)
        start_nets = dict(def_routes.net_entries(start_text))
        design_nets = dict(def_routes.net_entries(design_text))
        start_special = dict(def_routes.net_entries(start_text, "SPECIALNETS"))
        design_special = dict(def_routes.net_entries(design_text, "SPECIALNETS"))
    except (OSError, ValueError, AttributeError) as error:
        print(f"metal_eco_report: cannot read the layouts: {error}", file=sys.stderr)
        return 2
    allowed = None
    if args.nets:
        with open(args.nets) as handle:
            allowed = {line.strip() for line in handle if line.strip()}
    held = [layer for layer in args.held.split(",") if layer]
    faults = []

    # CELLS
    # Fill and taps count too: a metal-only change keeps every cell of the base layers.
    added = sorted(set(design_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(design_cells))
    resized = sorted(name for name in design_cells if name in start_cells
                     and design_cells[name][0] != start_cells[name][0])
    moved = sorted(name for name in design_cells if name in start_cells
                   and design_cells[name][1] != start_cells[name][1])
    print(f"cells {len(design_cells)} (fill and taps included), against {len(start_cells)} at the start")
    print(f"{'change':<10}{'cells':>8}")
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        print(f"{label:<10}{len(names):>8}")
        if names:
            faults.append(f"{len(names)} cells {label} ({', '.join(names[:5])})")

    # NETS
    rewired = []
    rerouted = []
    changed_layers = {}
    for name in sorted(set(start_nets) | set(design_nets)):
        before = start_nets.get(name, "")
        after = design_nets.get(name, "")
        if before == after:
            continue
        if def_routes.connections(before) != def_routes.connections(after):
            rewired.append(name)
        shapes_before = def_routes.layer_shapes(def_routes.split_entry(before)[1], vias) if before else {}
        shapes_after = def_routes.layer_shapes(def_routes.split_entry(after)[1], vias) if after else {}
        layers = sorted(layer for layer in set(shapes_before) | set(shapes_after)
                        if shapes_before.get(layer) != shapes_after.get(layer))
        if layers:
            rerouted.append(name)
            for layer in layers:
                changed_layers.setdefault(layer, []).append(name)
    for name in sorted(set(start_special) | set(design_special)):
        if start_special.get(name) != design_special.get(name):
            shapes_before = def_routes.layer_shapes(def_routes.split_entry(start_special.get(name, ""))[1], vias)
            shapes_after = def_routes.layer_shapes(def_routes.split_entry(design_special.get(name, ""))[1], vias)
            layers = sorted(layer for layer in set(shapes_before) | set(shapes_after)
                            if shapes_before.get(layer) != shapes_after.get(layer))
            for layer in layers or ["(connections)"]:
                changed_layers.setdefault(layer, []).append(name)
            faults.append(f"supply net {name} differs")
    for section in ("PINS", "BLOCKAGES", "FILLS"):
        try:
            before = start_text[slice(*def_routes.section_span(start_text, section))]
        except ValueError:
            before = None
        try:
            after = design_text[slice(*def_routes.section_span(design_text, section))]
        except ValueError:
            after = None
        if before != after:
            faults.append(f"section {section} differs")

    print(f"nets rewired: {len(rewired)}")
    for name in rewired:
        print(f"  {name}")
    print(f"nets rerouted: {len(rerouted)}")
    for name in rerouted:
        print(f"  {name}")
    if allowed is not None:
        for name in sorted(set(rewired) | set(rerouted)):
            if name not in allowed:
                faults.append(f"net {name} changed but is not one of the change's nets")

    # LAYERS
    order = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9",
             "V9", "Pad"]
    print("layers whose shapes changed (the masks of the change):")
    for layer in sorted(changed_layers, key=lambda name: order.index(name) if name in order else len(order)):
        print(f"  {layer:<6}{len(changed_layers[layer]):>5} nets")
        if layer in held:
            faults.append(f"held layer {layer} changed ({', '.join(changed_layers[layer][:5])})")
    if not changed_layers:
        print("  none")

    # CELLS REWIRED
    # Each cell whose pins moved to other nets, with the distance from its centre to the nearest other cell
    # of each net that it joined.
    members = {}
    for name, entry in design_nets.items():
        for inst, pin in def_routes.connections(entry):
            members.setdefault(inst, {})[pin] = name
    start_members = {}
    for name, entry in start_nets.items():
        for inst, pin in def_routes.connections(entry):
            start_members.setdefault(inst, {})[pin] = name
    touched = sorted(inst for inst in set(members) | set(start_members)
                     if inst != "PIN" and members.get(inst) != start_members.get(inst))
    print(f"cells rewired: {len(touched)}")
    print(f"  {'instance':<44}{'master':<26}{'pin':<5}{'joined net':<44}{'distance um':>12}")
    for inst in touched:
        master = design_cells.get(inst, ("?", ""))[0]
        if args.rewired and not any(fnmatch.fnmatchcase(inst, pattern) for pattern in args.rewired):
            faults.append(f"cell {inst} was rewired but is not one that the change may rewire")
        here = centre(design_cells[inst], sizes, units) if inst in design_cells else None
        for pin, net in sorted(members.get(inst, {}).items()):
            if start_members.get(inst, {}).get(pin) == net:
                continue
            nearest = None
            for other, _ in def_routes.connections(design_nets[net]):
                if other in (inst, "PIN") or other not in design_cells or here is None:
                    continue
                there = centre(design_cells[other], sizes, units)
                if there is None:
                    continue
                distance = abs(there[0] - here[0]) + abs(there[1] - here[1])
                nearest = distance if nearest is None else min(nearest, distance)
            shown = f"{nearest:.1f}" if nearest is not None else "-"
            print(f"  {inst:<44}{master:<26}{pin:<5}{net:<44}{shown:>12}")
        for pin, net in sorted(start_members.get(inst, {}).items()):
            if pin not in members.get(inst, {}):
                print(f"  {inst:<44}{master:<26}{pin:<5}{'(open, was ' + net + ')':<44}{'-':>12}")

    if faults:
        for fault in faults:
            print(f"metal_eco_report: {fault}")
        print("metal_eco_report: FAIL")
        return 1
    print("metal_eco_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
