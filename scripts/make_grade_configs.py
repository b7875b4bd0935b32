#!/usr/bin/env python3
"""Writes the sign-off configuration and design description of each faster grade and of the 16-level derivative
from the 770 MHz ones."""
import json
import re
import sys

BASE_TOML = "signoff/snipefly_tob.toml"
BASE_DESIGN = "design.json"

# GRADES
# Each grade is the last timing ECO round on the routed layout of the grade before it. Power and IR drop goals
# are those of the 800 MHz grade: 15% under release 1.1's 65.33 mW, and under its 2.849% of drop.
GRADES = [
    {"name": "800", "period_ps": 1250, "layout": "build/eco/final", "from": "770 MHz",
     "power_mw": 55.5, "ir_pct": 2.84},
    {"name": "850", "period_ps": 1176, "layout": "build/eco850/final", "from": "800 MHz",
     "power_mw": 55.5, "ir_pct": 2.84},
]

# REVISION 800B
# The functional ECO on the routed 800 MHz layout: patched RTL and bench from a copy under build/, the patched
# netlist as files.synth, and the frozen table and footprint goal of the change.
REVISION = {"name": "800b", "period_ps": 1250, "layout": "build/eco800b/layout", "source": "build/eco800b/src",
            "synth": "build/eco800b/synth/snipefly_tob.v", "start": "build/eco/final/snipefly_tob.def",
            "power_mw": 55.5, "ir_pct": 2.84, "touch_limit": 686}
NEW_CELLS = ["u_gate.release_count*", "u_gate.seq_pending*", "u_regport.seq_written*",
             "u_gate.u_releases_clock_gate.u_icg"]

# REVISION 800C
# The metal-only ECO on the routed 800b layout: the same limits and goals as 800b, with base layers, placement
# and the layers above M4 held.
METAL_REVISION = {"name": "800c", "period_ps": 1250, "layout": "build/eco800c/layout", "source": "build/eco800c/src",
                  "synth": "build/eco800c/synth/snipefly_tob.v", "start": "build/eco800b/layout/snipefly_tob.def",
                  "power_mw": 55.5, "ir_pct": 2.84}
HELD_LAYERS = ["M5", "M6", "M7", "M8", "M9", "Pad", "V4", "V5", "V6", "V7", "V8", "V9"]

# 16-LEVEL DERIVATIVE
# The same RTL at LEVELS 16, a product of its own: 770 MHz from the RTL and 800 MHz by one timing ECO round
# on its routed layout, with the block's budgets, crossings and macros, limits of its own and a bump list
# from its own core.
DERIVATIVE = {"name": "l16", "levels": 16, "build": "build/l16", "limits": "signoff/snipefly_tob_l16.limits.toml"}
DERIVATIVE_GRADE = {"name": "l16_800", "period_ps": 1250, "power_mw": 55.5, "ir_pct": 2.84}
SETTINGS = "flow/settings.tcl"


def grade_files(grade):
    return f"""[files]
synth = "build/synth/snipefly_tob.v"
def = "{grade['layout']}/snipefly_tob.def"
gds = "{grade['layout']}/snipefly_tob.gds"

# FROZEN LAYOUT
# Logic, pins and their order, outline, ports and clock tree are held to the 770 MHz layout, and the budget of
# changed cells counts from there. Only sizes, Vt swaps and buffers may differ. The table has no key for macros
# or the power grid, so the own check make unchanged-{grade['name']} compares the macros, pins, outline and special nets
# of the two DEFs.
[frozen]
start = "build/recover/snipefly_tob.def"
keep = ["logic", "pins", "pin_order", "outline", "ports", "clock_tree"]
"""


def revision_files(revision):
    names = ", ".join(f'"{name}"' for name in NEW_CELLS)
    return f"""[files]
synth = "{revision['synth']}"
def = "{revision['layout']}/snipefly_tob.def"
gds = "{revision['layout']}/snipefly_tob.gds"

# FROZEN LAYOUT
# Pins, outline, ports and the clock tree stay as in the routed 800 MHz layout. The new registers hang on its
# leaf nets and the counter's gate, which are the only new sinks and tree cells. The own check make
# unchanged-{revision['name']} compares the macros, pins, outline and special nets of the two DEFs.
[frozen]
start = "{revision['start']}"
keep = ["pins", "pin_order", "outline", "ports", "clock_tree"]
except = [{names}]
reason = "the registers and clock gate that revision 800b adds (specification, Functional ECO)"
"""


def metal_revision_files(revision):
    layers = ", ".join(f'"{name}"' for name in HELD_LAYERS)
    return f"""[files]
synth = "{revision['synth']}"
def = "{revision['layout']}/snipefly_tob.def"
gds = "{revision['layout']}/snipefly_tob.gds"

# FROZEN LAYOUT
# Every cell, fill and tap stays where the routed 800b layout has it, and only M4 and below with their vias may
# change (specification, Metal-only ECO).
[frozen]
start = "{revision['start']}"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = [{layers}]
"""


def read_settings():
    text = open(SETTINGS).read()
    values = dict(re.findall(r"^set (\w+) ([\d.]+)", text, re.M))
    table = re.search(r"^set core_outlines \{(.*?)^\}", text, re.S | re.M)
    if not table:
        sys.exit(f"make_grade_configs: {SETTINGS} has no core_outlines table")
    values["core_outlines"] = {int(levels): (float(width), float(height)) for levels, width, height in
                               re.findall(r"(\d+)\s*\{([\d.]+)\s+([\d.]+)\}", table.group(1))}
    return values


# POWER BUMPS
# A VDD/VSS checkerboard over the core at the bump pitch, its first row and column bump_first in from the core's
# edges and none nearer the far edges. Each bump lands on the M9 strap of its own rail, VSS first in each pair as
# flow/pdn.tcl lays them, and feeds it at three points 6 um apart.
def bump_sources(settings, levels):
    width, height = settings["core_outlines"][levels]
    spacing = float(settings["core_spacing"])
    pitch = float(settings["bump_pitch"])
    first = float(settings["bump_first"])
    mesh = float(settings["mesh_width"]) + float(settings["mesh_spacing"])
    sources = {"VDD": [], "VSS": []}
    column = 0
    while first + column * pitch <= width - first + 1e-6:
        vss_x = spacing + first - mesh / 2 + column * pitch
        row = 0
        while first + row * pitch <= height - first + 1e-6:
            rail = "VDD" if (column + row) % 2 == 0 else "VSS"
            x = vss_x + (mesh if rail == "VDD" else 0.0)
            y = spacing + first + row * pitch
            sources[rail].append([round(x, 3), [round(y + step, 3) for step in (-6.0, 0.0, 6.0)]])
            row += 1
        column += 1
    lines = []
    for rail in ("VDD", "VSS"):
        lines.append(f"sources.{rail} = [")
        for x, ys in sorted(sources[rail]):
            lines.append("  " + ", ".join(f'["M9", {x!r}, {y!r}]' for y in ys) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def replace_once(text, old, new, what):
    if old not in text:
        sys.exit(f"make_grade_configs: the base configuration no longer has {what}")
    return text.replace(old, new, 1)


def write_grade(grade, files=grade_files):
    name = grade["name"]
    base = open(BASE_TOML).read()
    base = replace_once(base, 'design = "design.json"', f'design = "designs/snipefly_tob_{name}.json"',
                        "its design line")
    base, count = re.subn(r"\[files\]\n(?:[a-z]+ = .*\n)+", files(grade), base, count=1)
    if count != 1 or "[frozen]" in open(BASE_TOML).read():
        sys.exit("make_grade_configs: the base configuration no longer has the expected [files] section")
    func = '[[mode]]\nname = "func"\nsdc = ["constraints/func.sdc"]\n'
    base = replace_once(base, func, func + f'vars = {{ CLK_PERIOD_PS = "{grade["period_ps"]}" }}\n',
                        "the func mode")
    base = replace_once(base, 'figure = "power_mw"\nmax = 54.2\n',
                        f'figure = "power_mw"\nmax = {grade["power_mw"]}\n', "the 770 MHz power goal")
    base = replace_once(base, "# Static IR drop under release 1.1's 2.776%.\n[[goal]]\nfigure = \"ir_drop_pct\"\nmax = 2.77\n",
                        f"# Static IR drop under release 1.1's 2.849% at 800 MHz.\n[[goal]]\nfigure = \"ir_drop_pct\"\n"
                        f"max = {grade['ir_pct']}\n", "the 770 MHz IR drop goal")
    if "source" in grade:
        qualified = '[[crossing]]\nscheme = "qualified"\nfrom = ["u_regport.cfg_we*"'
        base = replace_once(base, qualified, '[[crossing]]\nscheme = "qualified"\nfrom = ["u_regport.cfg_wdata*"]\n'
                            'to = ["u_regport.seq_written*"]\ngated_by = ["u_regport.u_request_sync.stage2*"]\n'
                            'reason = "revision 800b: a SEQUENCE write samples the held data into clk\'s domain as a SCRATCH '
                            'write does, after the synchronized request"\n\n' + qualified, "the operands' crossing")
        if "touch_limit" in grade:
            base += (f"\n# FOOTPRINT OF THE CHANGE\n# Instances added, removed or moved, at most 1% of the 800 MHz layout's "
                     f"68,587 (specification, Functional ECO).\n[[goal]]\nfigure = \"cells_touched\"\n"
                     f"value = \"cells_added + cells_removed + cells_moved\"\nmax = {grade['touch_limit']}\n")
            summary = "a functional ECO on the routed 800 MHz layout"
        else:
            base += ("\n# FOOTPRINT OF THE CHANGE\n# A change of wiring alone: no instance is added, removed, moved or resized "
                     "(specification, Metal-only ECO).\n"
                     "[[goal]]\nfigure = \"cells_touched\"\n"
                     "value = \"cells_added + cells_removed + cells_moved + cells_resized\"\n"
                     "max = 0\n")
            summary = "a metal-only ECO on the routed 800b layout"
        header = (f"# Generated by scripts/make_grade_configs.py from signoff/snipefly_tob.toml; edit that file instead.\n"
                  f"# Revision {name} is {summary}.\n")
    else:
        header = (f"# Generated by scripts/make_grade_configs.py from signoff/snipefly_tob.toml; edit that file instead.\n"
                  f"# The {name} MHz grade is the last timing ECO round on the routed {grade['from']} layout.\n")
    open(f"signoff/snipefly_tob_{name}.toml", "w").write(header + base)

    design = json.load(open(BASE_DESIGN))
    design["clocks"][0]["period_ns"] = grade["period_ps"] / 1000
    design["clocks"][0]["target_ns"] = grade["period_ps"] / 1000
    if "source" in grade:
        source = grade["source"]
        design["files"] = [f"{source}/{path}" for path in design["files"]]
        design["bench"]["files"] = [f"{source}/{path}" for path in design["bench"]["files"]]
        design["bench"]["inc"] = [f"{source}/{path}" for path in design["bench"]["inc"]]
    with open(f"designs/snipefly_tob_{name}.json", "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


def derivative_files(build, grade):
    if grade is None:
        return f"""[files]
synth = "{build}/synth/snipefly_tob.v"
def = "{build}/recover/snipefly_tob.def"
gds = "{build}/final/snipefly_tob.gds"
"""
    target = "unchanged-" + grade["name"].replace("_", "-")
    return f"""[files]
synth = "{build}/synth/snipefly_tob.v"
def = "{build}/eco/final/snipefly_tob.def"
gds = "{build}/eco/final/snipefly_tob.gds"

# FROZEN LAYOUT
# Logic, pins and their order, outline, ports and clock tree are held to the derivative's 770 MHz layout, and
# the budget of changed cells counts from there. Only sizes, Vt swaps and buffers may differ. The table has no
# key for macros or the power grid, so the own check make {target} compares the macros, pins, outline
# and special nets of the two DEFs.
[frozen]
start = "{build}/recover/snipefly_tob.def"
keep = ["logic", "pins", "pin_order", "outline", "ports", "clock_tree"]
"""


def with_defines(entries, defines):
    out = {}
    for key, value in entries.items():
        out[key] = value
        if key == "inc":
            out["defines"] = dict(defines)
    return out


def write_derivative(product, grade, settings):
    levels = product["levels"]
    if levels not in settings["core_outlines"]:
        sys.exit(f"make_grade_configs: {SETTINGS} has no core outline for LEVELS {levels}")
    name = grade["name"] if grade else product["name"]
    base_text = open(BASE_TOML).read()
    base = replace_once(base_text, 'include = "signoff/snipefly_tob.limits.toml"', f'include = "{product["limits"]}"',
                        "its include line")
    base = replace_once(base, 'design = "design.json"', f'design = "designs/snipefly_tob_{name}.json"',
                        "its design line")
    base, count = re.subn(r"\[files\]\n(?:[a-z]+ = .*\n)+", derivative_files(product["build"], grade), base, count=1)
    if count != 1:
        sys.exit("make_grade_configs: the base configuration no longer has the expected [files] section")
    base, count = re.subn(r"sources\.VDD = \[\n(?:  .*\n)+\]\nsources\.VSS = \[\n(?:  .*\n)+\]\n",
                          bump_sources(settings, levels), base, count=1)
    if count != 1:
        sys.exit("make_grade_configs: the base configuration no longer has the expected bump list")
    if grade:
        func = '[[mode]]\nname = "func"\nsdc = ["constraints/func.sdc"]\n'
        base = replace_once(base, func, func + f'vars = {{ CLK_PERIOD_PS = "{grade["period_ps"]}" }}\n', "the func mode")
        base = replace_once(base, 'figure = "power_mw"\nmax = 54.2\n', f'figure = "power_mw"\nmax = {grade["power_mw"]}\n',
                            "the 770 MHz power goal")
        base = replace_once(base, "# Static IR drop under release 1.1's 2.776%.\n[[goal]]\nfigure = \"ir_drop_pct\"\nmax = 2.77\n",
                            f"# Static IR drop under release 1.1's 2.849% at 800 MHz.\n[[goal]]\nfigure = \"ir_drop_pct\"\n"
                            f"max = {grade['ir_pct']}\n", "the 770 MHz IR drop goal")
        summary = f"the 800 MHz grade of the {levels}-level derivative, a timing ECO round on its routed 770 MHz layout"
    else:
        summary = f"the {levels}-level derivative at 770 MHz, built from the RTL with TOB_LEVELS = {levels}"
    header = (f"# Generated by scripts/make_grade_configs.py from signoff/snipefly_tob.toml and {SETTINGS}; edit those "
              f"instead.\n# This is {summary}.\n")
    open(f"signoff/snipefly_tob_{name}.toml", "w").write(header + base)

    defines = {"TOB_LEVELS": str(levels)}
    design = with_defines(json.load(open(BASE_DESIGN)), defines)
    design["bench"] = with_defines(design["bench"], defines)
    if grade:
        design["clocks"][0]["period_ns"] = grade["period_ps"] / 1000
        design["clocks"][0]["target_ns"] = grade["period_ps"] / 1000
    with open(f"designs/snipefly_tob_{name}.json", "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


def main():
    for grade in GRADES:
        write_grade(grade)
    write_grade(REVISION, revision_files)
    write_grade(METAL_REVISION, metal_revision_files)

    # The block's own bump list must be the one that the rule gives for its core, or the rule is wrong.
    settings = read_settings()
    block_sources = re.search(r"sources\.VDD = \[\n(?:  .*\n)+\]\nsources\.VSS = \[\n(?:  .*\n)+\]\n",
                              open(BASE_TOML).read())
    if not block_sources or block_sources.group(0) != bump_sources(settings, 12):
        sys.exit(f"make_grade_configs: the bump rule does not give the bump list of {BASE_TOML}")
    write_derivative(DERIVATIVE, None, settings)
    write_derivative(DERIVATIVE, DERIVATIVE_GRADE, settings)


if __name__ == "__main__":
    main()
