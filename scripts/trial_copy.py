#!/usr/bin/env python3
# Copies the layout scripts and constraints for a floorplan trial and gives the copy another core and ladder row.
import argparse
import pathlib
import shutil
import sys


def replace_once(path, old, new):
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"trial_copy: {path} holds '{old}' {text.count(old)} times, not once")
    path.write_text(text.replace(old, new))


parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--levels", type=int, required=True)
parser.add_argument("--core", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--row-west", type=float, help="ladder row's west end from the core's west edge, um")
args = parser.parse_args()

out = pathlib.Path(args.out)
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
for folder in ("flow", "constraints"):
    shutil.copytree(folder, out / folder)

# CORE OUTLINE
settings = out / "flow" / "settings.tcl"
for line in settings.read_text().splitlines():
    fields = line.split()
    if len(fields) == 3 and fields[0] == str(args.levels) and fields[1].startswith("{"):
        replace_once(settings, line, f"  {args.levels} {{{args.core[0]:.2f} {args.core[1]:.2f}}}")
        break
else:
    sys.exit(f"trial_copy: no core outline for LEVELS {args.levels} in {settings}")

# LADDER ROW
# The row is centred on the core in the flow; the trial can start it at a set distance from the west edge.
if args.row_west is not None:
    replace_once(out / "flow" / "macros.tcl",
                 "set ladder_x [expr {round(($core_left + $core_right - $ladder_width) / 2.0 / 0.054) * 0.054}]",
                 f"set ladder_x [expr {{round(($core_left + {args.row_west}) / 0.054) * 0.054}}]")
print(f"trial_copy: {out} with a core of {args.core[0]:.2f} x {args.core[1]:.2f} um"
      + ("" if args.row_west is None else f", ladder row from {args.row_west} um"))
