#!/usr/bin/env python3
"""Draws the placed floorplan of a DEF as a PNG: macros, standard cell density coloured by unit, spare clusters."""
import argparse
import glob
import os
import re
import struct
import sys
import zlib

UNITS = [
    ("u_ladder", (70, 130, 220)),
    ("u_store", (235, 150, 50)),
    ("u_ingress", (80, 190, 90)),
    ("u_release", (170, 100, 210)),
    ("u_gate", (220, 70, 70)),
    ("u_state", (60, 200, 200)),
    ("u_regport", (200, 200, 60)),
    ("clk", (245, 245, 245)),
]
OTHER = (150, 150, 150)
MACRO = (90, 90, 90)
OUTLINE = (200, 200, 200)
SPARE = (255, 0, 255)
BACKGROUND = (0, 0, 0)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def unit_of(name, master):
    if name.startswith("clk") or master.startswith("ICG"):
        return "clk"
    for unit, _ in UNITS:
        if name.startswith(unit + ".") or name.startswith(unit + "\\.") or name.startswith(unit + "/"):
            return unit
    return None


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--size", type=int, default=480)
    parser.add_argument("--bin", type=int, default=5, help="bin edge in pixels")
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(args.lef_dir, name) for name in ("fakeram_256x128.lef", "fakeram_256x64.lef")]
    sizes = lef_sizes(lefs)
    text = open(args.def_file).read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (sizes and units and die and section):
        sys.exit("floorplan_picture: cannot read the LEF sizes or the DEF")
    scale = float(units.group(1))
    die_x0, die_y0, die_x1, die_y1 = (int(value) / scale for value in die.groups())
    pixels_per_um = args.size / max(die_x1 - die_x0, die_y1 - die_y0)
    width = int((die_x1 - die_x0) * pixels_per_um) + 1
    height = int((die_y1 - die_y0) * pixels_per_um) + 1

    # Cell area per pixel and unit, spread over the pixels that each cell covers.
    area = [[dict() for _ in range(width)] for _ in range(height)]
    macros = []
    clusters = {}
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master not in sizes:
            continue
        cell_w, cell_h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_w, cell_h = cell_h, cell_w
        x0 = int(x) / scale - die_x0
        y0 = int(y) / scale - die_y0
        if master.startswith("fakeram"):
            macros.append((x0, y0, x0 + cell_w, y0 + cell_h))
            continue
        column = min(width - 1, int((x0 + cell_w / 2) * pixels_per_um))
        row = min(height - 1, int((y0 + cell_h / 2) * pixels_per_um))
        cluster = re.match(r"(spare_\d+_\d+)_", name)
        if cluster:
            clusters.setdefault(cluster.group(1), []).append((column, row))
            continue
        unit = unit_of(name, master)
        bucket = area[row][column]
        bucket[unit] = bucket.get(unit, 0.0) + cell_w * cell_h

    # Cells are gathered in square bins. A bin takes the colour of the unit with the most named cells in it
    # (synthesis leaves most gates without their module's name), brighter where cells are denser.
    colours = dict(UNITS)
    image = [[BACKGROUND] * width for _ in range(height)]
    step = args.bin
    bin_area = (step / pixels_per_um) ** 2
    for row0 in range(0, height, step):
        for column0 in range(0, width, step):
            bucket = {}
            for row in range(row0, min(height, row0 + step)):
                for column in range(column0, min(width, column0 + step)):
                    for unit, value in area[row][column].items():
                        bucket[unit] = bucket.get(unit, 0.0) + value
            if not bucket:
                continue
            named = {unit: value for unit, value in bucket.items() if unit is not None}
            unit = max(named, key=named.get) if named else None
            density = min(1.0, sum(bucket.values()) / bin_area)
            base = colours.get(unit, OTHER)
            weight = 0.25 + 0.75 * density
            colour = tuple(int(value * weight) for value in base)
            for row in range(row0, min(height, row0 + step)):
                for column in range(column0, min(width, column0 + step)):
                    image[row][column] = colour
    for x0, y0, x1, y1 in macros:
        columns = range(max(0, int(x0 * pixels_per_um)), min(width, int(x1 * pixels_per_um) + 1))
        rows = range(max(0, int(y0 * pixels_per_um)), min(height, int(y1 * pixels_per_um) + 1))
        for row in rows:
            for column in columns:
                edge = row in (rows[0], rows[-1]) or column in (columns[0], columns[-1])
                image[row][column] = OUTLINE if edge else MACRO

    # Each spare cluster is a small square at the centre of its cells.
    for cells in clusters.values():
        centre_column = sum(column for column, _ in cells) // len(cells)
        centre_row = sum(row for _, row in cells) // len(cells)
        for row in range(max(0, centre_row - 2), min(height, centre_row + 3)):
            for column in range(max(0, centre_column - 2), min(width, centre_column + 3)):
                image[row][column] = SPARE
    for column in range(width):
        image[0][column] = image[height - 1][column] = OUTLINE
    for row in range(height):
        image[row][0] = image[row][width - 1] = OUTLINE

    # Rows of the image run from the top, the DEF's y from the bottom.
    write_png(args.png, width, height, image[::-1])
    print(f"floorplan_picture: wrote {args.png}, {width} x {height} pixels, {len(macros)} macros, "
          f"{len(clusters)} spare clusters")


if __name__ == "__main__":
    main()
