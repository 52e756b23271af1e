#!/usr/bin/env python3
# M7 obstruction of the block abstract

import argparse
import re
import sys
from decimal import Decimal


def read_bands(path, layer, units):
    bands = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5:
            sys.exit("lef_m7: cannot read band line: %s" % line.strip())
        if words[0] == layer:
            bands.append(tuple(int(round(Decimal(word) * units)) for word in words[1:]))
    return bands


def free_area(die, bands):
    """Rectangles that cover the die outside the bands, merged along x."""
    xs = sorted({die[0], die[2]} | {x for band in bands for x in (band[0], band[2]) if die[0] < x < die[2]})
    slabs = []
    for left, right in zip(xs, xs[1:]):
        spans = sorted((band[1], band[3]) for band in bands if band[0] <= left and band[2] >= right)
        gaps = []
        bottom = die[1]
        for low, high in spans:
            if low > bottom:
                gaps.append((bottom, min(low, die[3])))
            bottom = max(bottom, high)
        if bottom < die[3]:
            gaps.append((bottom, die[3]))
        if slabs and slabs[-1][1] == left and slabs[-1][2] == gaps:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, gaps])
    return [(left, low, right, high) for left, right, gaps in slabs for low, high in gaps]


def microns(value, units):
    text = format(Decimal(value) / units, "f")
    return text.rstrip("0").rstrip(".") if "." in text else text


def main():
    parser = argparse.ArgumentParser(description="Obstruct M7 outside the reserved bands in a block LEF")
    parser.add_argument("--lef", required=True, help="abstract as written by the layout tool")
    parser.add_argument("--bands", required=True, help="reserved bands, one 'LAYER x0 y0 x1 y1' line each, in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro", default="vse")
    parser.add_argument("--layer", default="M7")
    args = parser.parse_args()

    lines = open(args.lef).read().split("\n")
    text = "\n".join(lines)
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not units or not size:
        sys.exit("lef_m7: %s has no database units or no SIZE" % args.lef)
    units = int(units.group(1))
    die = (0, 0, int(round(Decimal(size.group(1)) * units)), int(round(Decimal(size.group(2)) * units)))

    bands = read_bands(args.bands, args.layer, units)
    if not bands:
        sys.exit("lef_m7: %s lists no %s band" % (args.bands, args.layer))
    for band in bands:
        if band[0] < die[0] or band[1] < die[1] or band[2] > die[2] or band[3] > die[3] or band[0] >= band[2]:
            sys.exit("lef_m7: band %s lies outside the block" % (band,))
    print("Reserving %d %s bands in a block of %s by %s um" % (len(bands), args.layer, size.group(1), size.group(2)))

    # Find the macro and its OBS section
    start = next((i for i, line in enumerate(lines) if line.split()[:2] == ["MACRO", args.macro]), None)
    if start is None:
        sys.exit("lef_m7: %s has no MACRO %s" % (args.lef, args.macro))
    end = next(i for i in range(start, len(lines)) if lines[i].split()[:2] == ["END", args.macro])
    obs = next((i for i in range(start, end) if lines[i].strip() == "OBS"), None)
    if obs is None:
        lines[end:end] = ["  OBS", "  END"]
        obs = end
        end += 2
    obs_end = next(i for i in range(obs + 1, end + 1) if lines[i].strip() == "END")

    # Drop the old layer block and put the new one in its place
    kept = []
    position = None
    layer = None
    for line in lines[obs + 1:obs_end]:
        words = line.split()
        if words and words[0] == "LAYER":
            layer = words[1]
            if layer == args.layer:
                position = len(kept)
                continue
        if layer == args.layer:
            continue
        kept.append(line)
    rects = free_area(die, bands)
    block = ["    LAYER %s ;" % args.layer]
    block += ["     RECT  %s ;" % " ".join(microns(value, units) for value in rect) for rect in rects]
    if position is None:
        position = len(kept)
    kept[position:position] = block
    lines[obs + 1:obs_end] = kept

    open(args.out, "w").write("\n".join(lines))
    print("Wrote %s with %d %s obstruction rectangles" % (args.out, len(rects), args.layer))


if __name__ == "__main__":
    main()
