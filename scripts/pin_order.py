#!/usr/bin/env python3
"""Writes the block's signal pin order from a placed DEF as CSV: edge, order along the edge, pin, layer, x and y in um."""
import argparse
import re
import sys

PIN = re.compile(r"-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", re.S)
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", re.M)
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        text = open(args.def_file).read()
    except OSError as error:
        sys.exit(f"pin_order: {error}")
    units = UNITS.search(text)
    die = DIE.search(text)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        sys.exit("pin_order: the DEF has no units, die area or pins")
    scale = int(units.group(1))
    x_low, y_low, x_high, y_high = (int(value) for value in die.groups())

    rows = []
    for match in PIN.finditer(section.group(1)):
        name, body = match.groups()
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", body):
            continue
        layer = LAYER.search(body)
        place = PLACED.search(body)
        if not layer or not place:
            sys.exit(f"pin_order: pin {name} is not placed")
        x, y = int(place.group(1)), int(place.group(2))
        distance = {"west": x - x_low, "east": x_high - x, "south": y - y_low, "north": y_high - y}
        edge = min(distance, key=distance.get)
        along = y if edge in ("west", "east") else x
        rows.append((edge, along, name.replace("\\", ""), layer.group(1), x / scale, y / scale))
    if not rows:
        sys.exit("pin_order: no pins")

    # West and east run south to north, north and south run west to east.
    print("edge,order,pin,layer,x_um,y_um")
    for edge in ("west", "north", "east", "south"):
        pins = sorted((row for row in rows if row[0] == edge), key=lambda row: row[1])
        for order, (_, _, name, layer, x, y) in enumerate(pins, start=1):
            print(f"{edge},{order},{name},{layer},{x:.3f},{y:.3f}")


if __name__ == "__main__":
    main()
