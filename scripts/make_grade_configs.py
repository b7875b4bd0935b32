#!/usr/bin/env python3
"""Writes the sign-off configuration and design description of each faster grade from the 770 MHz ones."""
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


def grade_files(grade):
    return f"""[files]
synth = "build/synth/snipefly_tob.v"
def = "{grade['layout']}/snipefly_tob.def"
gds = "{grade['layout']}/snipefly_tob.gds"

# FROZEN LAYOUT
# Macros, pins, outline, grid and clock tree stay as in the 770 MHz layout; only sizes, Vt swaps and buffers
# may differ, and the budget of changed cells counts from there.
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
# leaf nets and the counter's gate, which are the only new sinks and tree cells.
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


def main():
    for grade in GRADES:
        write_grade(grade)
    write_grade(REVISION, revision_files)
    write_grade(METAL_REVISION, metal_revision_files)


if __name__ == "__main__":
    main()
