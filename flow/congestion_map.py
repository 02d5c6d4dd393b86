#!/usr/bin/env python3
"""Congestion map of a global route, drawn as a PNG from its routing guides."""
import argparse
import re
import struct
import sys
import zlib

PITCH_UM = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}


def read_guides(path):
    boxes = []
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) == 5 and fields[4] in PITCH_UM:
                boxes.append((*map(int, fields[:4]), fields[4]))
    if not boxes:
        sys.exit(f"No guides on M2 to M7 in {path}")
    return boxes


def read_def(path):
    units = die = None
    places = []
    with open(path) as lines:
        for line in lines:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = list(map(int, re.findall(r"-?\d+", line)))
                die = (numbers[2], numbers[3])
            else:
                found = re.match(r"\s*- (\S+) (fakeram\S*) \+ FIXED \( (\d+) (\d+) \) (\S+)", line)
                if found:
                    places.append((found.group(2), int(found.group(3)), int(found.group(4))))
            if line.startswith("END COMPONENTS"):
                break
    if units is None or die is None:
        sys.exit(f"No units or die area in {path}")
    return units, die, places


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as lines:
            for line in lines:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    name = fields[1]
                elif name and fields[:1] == ["SIZE"]:
                    sizes[name] = (float(fields[1]), float(fields[3]))
                    name = None
    return sizes


def ramp(value):
    # blue, green, yellow, red from 0 to 1, and white above 1
    if value > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 30, 120)), (0.4, (30, 160, 60)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_color), (high, high_color) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_color, high_color))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row] for value in pixel) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--tile", type=int, default=4, help="gcells per tile side")
    parser.add_argument("--scale", type=int, default=3, help="pixels per tile side")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    boxes = read_guides(args.guides)
    units, (die_x, die_y), places = read_def(args.def_file)
    gcell = min(box[2] - box[0] for box in boxes)
    tile = gcell * args.tile
    columns = -(-die_x // tile)
    rows = -(-die_y // tile)

    # Demand over capacity, per tile, summed over the layers
    # Each guide box counts one track on its layer in every gcell it covers, so stacked pins and vias
    # read as demand too.
    demand = [[0.0] * columns for _ in range(rows)]
    for x0, y0, x1, y1, layer in boxes:
        tracks = gcell / units / PITCH_UM[layer]
        for gx in range(x0 // gcell, -(-x1 // gcell)):
            for gy in range(y0 // gcell, -(-y1 // gcell)):
                demand[gy * gcell // tile][gx * gcell // tile] += 1.0 / tracks
    capacity = len(PITCH_UM) * args.tile * args.tile
    usage = [[value / capacity for value in row] for row in demand]

    # Pixels, north up, macros grey
    sizes = macro_sizes(args.lef)
    width = columns * args.scale
    height = rows * args.scale
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            color = ramp(usage[row][column])
            for dy in range(args.scale):
                line = pixels[height - 1 - (row * args.scale + dy)]
                for dx in range(args.scale):
                    line[column * args.scale + dx] = color
    for master, x, y in places:
        if master not in sizes:
            continue
        macro_w, macro_h = sizes[master]
        x0 = x * width // die_x
        x1 = round((x + macro_w * units) * width / die_x)
        y0 = y * height // die_y
        y1 = round((y + macro_h * units) * height / die_y)
        for py in range(max(0, y0), min(height, y1)):
            for px in range(max(0, x0), min(width, x1)):
                if (px + py) % 4 == 0:
                    pixels[height - 1 - py][px] = (150, 150, 150)
    write_png(args.output, pixels, width, height)

    flat = sorted(value for row in usage for value in row)
    worst = max((usage[row][column], row, column) for row in range(rows) for column in range(columns))
    tile_um = tile / units
    print(f"tiles {columns} x {rows} of {tile_um:.2f} um; usage median {flat[len(flat) // 2]:.2f}, "
          f"90th percentile {flat[len(flat) * 9 // 10]:.2f}, highest {worst[0]:.2f} at "
          f"({worst[2] * tile_um:.1f}, {worst[1] * tile_um:.1f}) um")


if __name__ == "__main__":
    main()
