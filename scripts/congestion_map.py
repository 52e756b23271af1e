#!/usr/bin/env python3
# Placed wire density map

import argparse
import re
import struct
import sys
import zlib


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    places = {}
    macros = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
        name, master, x, y = match.groups()
        places[name] = (int(x) / units, int(y) / units)
        if master.startswith("fakeram"):
            macros.append((master, int(x) / units, int(y) / units))
    pins = {}
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for match in re.finditer(r"- (\S+) \+ NET[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block.group(1) if block else ""):
        pins[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    nets = []
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for item in re.split(r";\s*\n", section):
        if "+ USE POWER" in item or "+ USE GROUND" in item or "+ USE CLOCK" in item:
            continue
        points = []
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", item.split("+ ROUTED")[0]):
            if inst == "PIN":
                if pin in pins:
                    points.append(pins[pin])
            elif inst in places:
                points.append(places[inst])
        if len(points) >= 2:
            nets.append(points)
    return die, macros, nets


def colour(value):
    # Blue through green and yellow to red
    stops = [(0.0, (20, 20, 80)), (0.25, (30, 90, 200)), (0.5, (40, 180, 80)), (0.75, (240, 210, 40)), (1.0, (220, 30, 30))]
    value = max(0.0, min(1.0, value))
    for (v0, c0), (v1, c1) in zip(stops, stops[1:]):
        if value <= v1:
            t = (value - v0) / (v1 - v0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description="Draws a RUDY wire density map of a placed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=3, help="pixels a bin")
    args = parser.parse_args()

    print("congestion map: reading %s" % args.def_file)
    die, macros, nets = read_def(args.def_file)
    columns = int((die[2] - die[0]) / args.bin) + 1
    rows = int((die[3] - die[1]) / args.bin) + 1
    grid = [[0.0] * columns for _ in range(rows)]

    # Spread each net's half-perimeter wire over its bounding box
    for points in nets:
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        x0, x1, y0, y1 = min(xs), max(xs) + args.bin, min(ys), max(ys) + args.bin
        density = ((x1 - x0) + (y1 - y0)) / ((x1 - x0) * (y1 - y0))
        for row in range(int((y0 - die[1]) / args.bin), min(rows, int((y1 - die[1]) / args.bin) + 1)):
            line = grid[row]
            for column in range(int((x0 - die[0]) / args.bin), min(columns, int((x1 - die[0]) / args.bin) + 1)):
                line[column] += density
    peak = sorted(value for line in grid for value in line)[int(0.999 * rows * columns)]
    print("congestion map: %d nets, %d x %d bins, 99.9th percentile %.2f um of wire per um2" % (len(nets), columns, rows, peak))

    # Paint the bins, macros in grey, north up
    width, height = columns * args.scale, rows * args.scale
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            rgb = colour(grid[row][column] / peak)
            for dy in range(args.scale):
                line = pixels[height - 1 - (row * args.scale + dy)]
                for dx in range(args.scale):
                    line[column * args.scale + dx] = rgb
    sizes = {"fakeram7_256x256": (33.25, 84.0), "fakeram_256x128": (16.72, 84.0)}
    for master, x, y in macros:
        w, h = sizes.get(master, (0, 0))
        for py in range(int((y - die[1]) / args.bin * args.scale), int((y + h - die[1]) / args.bin * args.scale)):
            for px in range(int((x - die[0]) / args.bin * args.scale), int((x + w - die[0]) / args.bin * args.scale)):
                if 0 <= py < height and 0 <= px < width and (px + py) % 4 == 0:
                    pixels[height - 1 - py][px] = (150, 150, 150)

    # Write the PNG
    raw = b"".join(b"\x00" + bytes(v for rgb in line for v in rgb) for line in pixels)
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(args.out, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    print("congestion map: wrote %s" % args.out)


if __name__ == "__main__":
    sys.exit(main())
