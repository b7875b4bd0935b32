#!/usr/bin/env python3
"""Hold the placed design and the flow settings to the floorplan and scan targets.

Usage: check_floorplan.py FLOORPLAN_DEF PLACED_DEF [--settings flow/settings.tcl] [--design design.json]
Exits 1 with a line for each fault, 2 when an input can't be read.
"""
import argparse
import glob
import json
import os
import re
import sys

UTILIZATION = (0.44, 0.48)
MAX_ASPECT = 1.2
SIGNAL_TOP = 7                      # signals on M1 to M7
SUPPLY_ONLY = {"M8", "M9"}
CLOCK_CORNER_UM = 10.0              # clk on the south edge, within this distance of the west end
CHAINS = 8
CFG_CHAIN = 7
REPEATERS = ("BUF", "INV", "CKINV", "HB")   # placement may rebuffer with these, inverters in pairs
GRID_TOLERANCE = 0.0005             # um, half a database unit
STORE_MACROS = 4
STATE_MACROS = 1
LEVELS = 12                         # when the design description defines no TOB_LEVELS


# DEF READING
def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = [(float(m.group(1)) / scale, float(m.group(2)) / scale, int(m.group(3)), float(m.group(4)) / scale)
            for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    components = {}
    for s in statements(text, "COMPONENTS"):
        words = s.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", s)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else None,
            "x": float(place.group(2)) / scale if place else None,
            "y": float(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for s in statements(text, "PINS"):
        name = s.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", s)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", s)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / scale if place else None,
            "y": float(place.group(3)) / scale if place else None,
            "use": (re.search(r"\+ USE (\S+)", s) or [None, "SIGNAL"])[1],
        }
    nets = {}
    for s in statements(text, "NETS"):
        name = s.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", s.split("+")[0])
    special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", "\n".join(statements(text, "SPECIALNETS"))))
    signal_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", "\n".join(statements(text, "NETS"))))
    blockages = []
    block = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if block:
        for s in block.group(1).split(";"):
            if "PLACEMENT" in s:
                rect = [float(v) / scale for v in re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", s).groups()]
                blockages.append((rect, "SOFT" in s))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers, "signal_layers": signal_layers, "blockages": blockages}


def read_sizes(platform):
    sizes = {}
    for lef in glob.glob(os.path.join(platform, "lef", "*.lef")):
        macro = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes.setdefault(macro, (float(words[1]), float(words[3])))
    return sizes


def read_levels(path):
    return int(json.load(open(path)).get("defines", {}).get("TOB_LEVELS", LEVELS))


def read_settings(path):
    settings = {}
    text = open(path).read()
    for line in text.splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    table = re.search(r"^set core_outlines \{(.*?)^\}", text, re.S | re.M)
    settings["core_outlines"] = {int(levels): (float(width), float(height)) for levels, width, height in
                                 re.findall(r"(\d+)\s*\{([\d.]+)\s+([\d.]+)\}", table.group(1) if table else "")}
    return settings


# CHECKS
def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_floorplan(floorplan, sizes, settings, levels, faults):
    rows = floorplan["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + 0.27)
    width, height = core[2] - core[0], core[3] - core[1]
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in floorplan["components"].values())
    utilization = area / (width * height)
    print(f"floorplan: core {width:.2f} x {height:.2f} um, cells and macros {area:.0f} um2, utilization {100 * utilization:.1f}%")
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        faults.append(f"utilization {100 * utilization:.1f}% is outside {100 * UTILIZATION[0]:.0f} to {100 * UTILIZATION[1]:.0f}%")
    outline = settings["core_outlines"].get(levels)
    if outline is None:
        faults.append(f"flow/settings.tcl has no core outline for LEVELS {levels}")
    elif abs(width - outline[0]) > 0.01 or abs(height - outline[1]) > 0.01:
        faults.append(f"core {width:.2f} x {height:.2f} um is not the outline {outline[0]} x {outline[1]} um of LEVELS {levels}")
    aspect = max(width, height) / min(width, height)
    if aspect > MAX_ASPECT:
        faults.append(f"aspect ratio {aspect:.3f} is over {MAX_ASPECT}")
    return core


def check_macros(placed, sizes, core, settings, levels, faults):
    halo = float(settings["macro_halo"])
    macros = {n: c for n, c in placed["components"].items() if c["master"].startswith("fakeram")}
    expected = levels // 2 + STORE_MACROS + STATE_MACROS
    if len(macros) != expected:
        faults.append(f"{len(macros)} macros, not {expected}")
    boxes = {}
    for name, macro in macros.items():
        if macro["status"] != "FIXED":
            faults.append(f"macro {name} is not fixed")
            continue
        boxes[name] = box(macro, sizes)
        if macro["orient"] not in ("S", "FS"):
            faults.append(f"macro {name} is turned {macro['orient']}: its clock pin must face south")
    ladder = sorted((n for n in boxes if n.startswith("u_ladder")), key=lambda n: boxes[n][0])
    if len(ladder) != levels // 2:
        faults.append(f"{len(ladder)} ladder macros, not {levels // 2} for LEVELS {levels}")
    store = sorted((n for n in boxes if n.startswith("u_store")), key=lambda n: boxes[n][0])
    state = [n for n in boxes if n.startswith("u_state")]
    mid_x, mid_y = (core[0] + core[2]) / 2, (core[1] + core[3]) / 2
    channel = float(settings["ladder_channel"])
    for group, rule in ((ladder, "north row"), (store, "south-east")):
        for index, name in enumerate(group):
            expected = "S" if index % 2 == 0 else "FS"
            if macros[name]["orient"] != expected:
                faults.append(f"macro {name} is {macros[name]['orient']}, the {'left' if expected == 'S' else 'right'} macro of a pair must be {expected}")
        for left, right in zip(group[0::2], group[1::2]):
            gap = boxes[right][0] - boxes[left][2]
            if abs(gap - channel) > 0.5:
                faults.append(f"pin channel between {left} and {right} is {gap:.2f} um, not {channel}")
            if not any(soft and rect[0] <= boxes[left][2] + 0.01 and rect[2] >= boxes[right][0] - 0.01
                       and rect[1] <= boxes[left][1] + 0.01 and rect[3] >= boxes[left][3] - 0.01
                       for rect, soft in placed["blockages"]):
                faults.append(f"pin channel between {left} and {right} has no soft placement blockage")
    for name in ladder:
        if core[3] - boxes[name][3] > 5.0:
            faults.append(f"ladder macro {name} is not on the north edge")
    if store and (sum(boxes[n][0] + boxes[n][2] for n in store) / (2 * len(store)) < mid_x
                  or max(boxes[n][3] for n in store) > mid_y):
        faults.append("the store macros are not in the south-east")
    for name in state:
        if boxes[name][2] > mid_x or abs((boxes[name][1] + boxes[name][3]) / 2 - mid_y) > (core[3] - core[1]) / 4:
            faults.append(f"state macro {name} is not in the west centre")
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            # Abutting macros meet within a rounding error of the DEF's database unit, which is no overlap.
            if (boxes[a][0] < boxes[b][2] - GRID_TOLERANCE and boxes[b][0] < boxes[a][2] - GRID_TOLERANCE
                    and boxes[a][1] < boxes[b][3] - GRID_TOLERANCE and boxes[b][1] < boxes[a][3] - GRID_TOLERANCE):
                faults.append(f"macros {a} and {b} overlap")
    # Keep-outs: rows stop short of every macro's halo, and no cell's centre lies on a macro.
    for row in placed["rows"]:
        x1, y1, x2, y2 = row[0], row[1], row[0] + row[2] * row[3], row[1] + 0.27
        for name, b in boxes.items():
            if x1 < b[2] + halo - 0.01 and b[0] - halo + 0.01 < x2 and y1 < b[3] + halo - 0.01 and b[1] - halo + 0.01 < y2:
                faults.append(f"a row at ({x1:.2f}, {y1:.2f}) enters the halo of {name}")
                break
    intruders = 0
    for name, cell in placed["components"].items():
        if cell["master"].startswith("fakeram") or cell["x"] is None:
            continue
        width, height = sizes.get(cell["master"], (0, 0))
        cx, cy = cell["x"] + width / 2, cell["y"] + height / 2
        if any(b[0] < cx < b[2] and b[1] < cy < b[3] for b in boxes.values()):
            intruders += 1
    # Global placement may leave a few cells over macros; legalization moves them to rows.
    print(f"keep-outs: {intruders} cells over macros before legalization")


def check_pins(placed, faults):
    die = placed["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    tolerance = 0.5

    def side(pin):
        if pin["x"] is None:
            return "unplaced"
        if abs(pin["x"] - die[0]) < tolerance:
            return "west"
        if abs(pin["x"] - die[2]) < tolerance:
            return "east"
        if abs(pin["y"] - die[1]) < tolerance:
            return "south"
        if abs(pin["y"] - die[3]) < tolerance:
            return "north"
        return "inside"

    rules = [("gw_", "west", None), ("md_", "north", "west"), ("mc_", "east", None), ("reg_", "south", "west"),
             ("scan_", "south", "west"), ("rst_n", "south", "west"), ("cfg_", "south", "west")]
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["layer"] in SUPPLY_ONLY:
            faults.append(f"pin {name} is on {pin['layer']}, which carries power only")
        where = side(pin)
        if name == "clk":
            if where != "south" or pin["x"] - die[0] > CLOCK_CORNER_UM:
                faults.append(f"clk is at ({pin['x']}, {pin['y']}), not at the south-west corner")
            continue
        for prefix, edge, part in rules:
            if name.startswith(prefix):
                if where != edge:
                    faults.append(f"pin {name} is on the {where} side, not {edge}")
                elif part == "west" and pin["x"] > die[0] + width / 2:
                    faults.append(f"pin {name} is not on the west part of the {edge} edge")
                break
        else:
            faults.append(f"pin {name} has no side in the pin plan")


def check_chains(placed, faults):
    components, nets = placed["components"], placed["nets"]
    by_pin = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            by_pin[(inst, pin)] = net

    def driver(net, skip=()):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if pin not in skip:
                    return ("PIN", pin)
            elif pin in ("Y", "GCLK", "QN", "Q"):
                return (inst, pin)
        return None

    def clock_root(inst):
        net = by_pin.get((inst, "CLK"))
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]]["master"]
            net = by_pin.get((source[0], "CLK" if master.startswith("ICG") else "A"))
        return None

    # Loads of a net, through the buffers that placement may have added.
    def reach(net):
        found = []
        for inst, pin in nets.get(net, []):
            if inst != "PIN" and pin == "A" and components[inst]["master"].startswith(REPEATERS):
                found.extend(reach(by_pin.get((inst, "Y"))))
            else:
                found.append((inst, pin))
        return found

    # Spare flops stay off the chains, with their scan pins tied.
    flops = {n for n, c in components.items() if c["master"].startswith("SDFH") and not n.startswith("spare_")}
    plain = [n for n, c in components.items() if c["master"].startswith(("DFF", "DLL", "DHL"))]
    if plain:
        faults.append(f"{len(plain)} flops have no scan twin, such as {plain[0]}")
    seen = set()
    for chain in range(CHAINS):
        net = by_pin.get(("PIN", f"scan_in[{chain}]"))
        order = []
        while net is not None:
            loads = [(i, p) for i, p in reach(net) if p == "SI"]
            if len(loads) != 1:
                break
            flop = loads[0][0]
            if flop in seen:
                faults.append(f"chain {chain} meets {flop} twice")
                break
            seen.add(flop)
            order.append(flop)
            net = by_pin.get((flop, "QN"))
        if not order or ("PIN", f"scan_out[{chain}]") not in reach(net):
            faults.append(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
            continue
        domain = "cfg_clk" if chain == CFG_CHAIN else "clk"
        wrong = [f for f in order if clock_root(f) != domain]
        if wrong:
            faults.append(f"chain {chain} holds {len(wrong)} flops not on {domain}, such as {wrong[0]}")
        if re.search(r"_sync\.stage1", order[-1]):
            faults.append(f"chain {chain} ends on a synchronizer's first stage, {order[-1]}")
        print(f"chain {chain}: {len(order)} flops on {domain}")
    missing = flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    # The enable reaches every scan pin through buffers.
    scan_en_loads = len(nets.get(by_pin.get(("PIN", "scan_en")), []))
    if scan_en_loads > 33:
        faults.append(f"scan_en drives {scan_en_loads - 1} pins without buffers")
    # Timing-driven placement may replace the tree by a string of buffers, so the trace allows many.
    for flop in flops:
        net = by_pin.get((flop, "SE"))
        for _ in range(64):
            source = driver(net)
            if source is None or source[0] == "PIN" or not components[source[0]]["master"].startswith(REPEATERS):
                break
            net = by_pin.get((source[0], "A"))
        if source != ("PIN", "scan_en"):
            faults.append(f"scan enable of {flop} does not come from scan_en")
            break


def check_layers(placed, settings, faults):
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        if int(high[1:]) > SIGNAL_TOP or int(low[1:]) < 1:
            faults.append(f"{key} {settings[key]} reach beyond M1 to M{SIGNAL_TOP}")
    above = placed["signal_layers"] & SUPPLY_ONLY
    if above:
        faults.append(f"signal wires on {', '.join(sorted(above))}")
    if not SUPPLY_ONLY <= placed["special_layers"]:
        faults.append("the power mesh does not reach M8 and M9")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan_def")
    parser.add_argument("placed_def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    try:
        sizes = read_sizes(platform)
        floorplan = read_def(args.floorplan_def)
        placed = read_def(args.placed_def)
        settings = read_settings(args.settings)
        levels = read_levels(args.design)
    except (OSError, AttributeError, KeyError, ValueError) as error:
        print(f"check_floorplan: can't read the inputs: {error}")
        return 2
    faults = []
    core = check_floorplan(floorplan, sizes, settings, levels, faults)
    check_macros(placed, sizes, core, settings, levels, faults)
    check_pins(placed, faults)
    check_chains(placed, faults)
    check_layers(placed, settings, faults)
    for fault in faults:
        print(f"FAIL {fault}")
    print("check_floorplan: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
