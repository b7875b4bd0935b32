#!/usr/bin/env python3
"""Pulls the router's M4 wire ends on fakeram signal pins back to the pin's outer half.

The fakeram abstracts put an M4 supply stripe 24 nm beyond the inner end of each signal pin. The router's
technology LEF has no end-of-line rule for M4, so it ends a wire at the pin centre with the usual half-width
extension, and the wire tip then lies 24 nm from the stripe, where the kit's deck wants 40 nm (M4.S.2).
Moving such an end 16 nm outwards leaves an 8 nm overlap with the pin and 40 nm to the stripe.

Usage: trim_pin_tips.py IN.def OUT.def
"""
import re
import sys

PIN_WIDTH = 24      # fakeram signal pins are 24 nm long from the macro edge
PULL_BACK = 16
SIZES = {"fakeram_256x128": (16720, 84000), "fakeram_256x64": (16720, 42000)}
WEST_FACING = {"N", "FS"}
EAST_FACING = {"S", "FN"}

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(fakeram_\w+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
SEGMENT = re.compile(r"(\bM4\s+)\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


def pin_columns(lines):
    """Pin-centre x of every macro edge with signal pins, with its y span and the outward direction."""
    columns = []
    for line in lines:
        match = COMPONENT.match(line)
        if not match:
            continue
        master, x, y, orient = match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)
        if master not in SIZES:
            sys.exit(f"trim_pin_tips: unknown macro {master}")
        width, height = SIZES[master]
        if orient in WEST_FACING:
            columns.append((x + PIN_WIDTH // 2, y, y + height, -1))
        elif orient in EAST_FACING:
            columns.append((x + width - PIN_WIDTH // 2, y, y + height, 1))
        else:
            sys.exit(f"trim_pin_tips: {match.group(1)} is turned {orient}, whose pins do not face east or west")
    return columns


def main():
    source, target = sys.argv[1], sys.argv[2]
    lines = open(source).read().split("\n")
    columns = pin_columns(lines)
    if not columns:
        sys.exit("trim_pin_tips: no fakeram macro found")

    def outward(x, y):
        for column_x, low, high, direction in columns:
            if x == column_x and low <= y <= high:
                return direction
        return 0

    moved = 0
    in_nets = False
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        if not in_nets or "M4" not in line:
            continue
        match = SEGMENT.search(line)
        if not match:
            continue
        x1, y1 = int(match.group(2)), int(match.group(3))
        x2 = x1 if match.group(4) == "*" else int(match.group(4))
        if match.group(5) != "*" and int(match.group(5)) != y1:
            continue
        first = outward(x1, y1)
        second = outward(x2, y1) if x2 != x1 else 0
        if not first and not second:
            continue
        x1 += first * PULL_BACK
        x2 += second * PULL_BACK
        moved += bool(first) + bool(second)
        new = f"{match.group(1)}( {x1} {y1} ) ( {x2} * )"
        lines[number] = line[:match.start()] + new + line[match.end():]

    open(target, "w").write("\n".join(lines))
    print(f"trim_pin_tips: {moved} wire ends on {len(columns)} macro pin columns moved by {PULL_BACK} nm")


if __name__ == "__main__":
    main()
