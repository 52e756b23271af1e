#!/usr/bin/env python3
# Block LEF check of the reserved M7 bands

import argparse
import re
import sys
from decimal import Decimal


def fail(message):
    print("FAIL  %s" % message)
    sys.exit(1)


def to_units(word, units):
    return int(round(Decimal(word) * units))


def read_lef(path, macro, layer):
    text = open(path).read()
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    body = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(macro), re.escape(macro)), text, re.M | re.S)
    if not units or not body:
        fail("%s has no database units or no MACRO %s" % (path, macro))
    units = int(units.group(1))
    body = body.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        fail("MACRO %s has no SIZE" % macro)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if origin and (Decimal(origin.group(1)) != 0 or Decimal(origin.group(2)) != 0):
        fail("MACRO %s has ORIGIN %s %s, which this check does not handle" % (macro, origin.group(1), origin.group(2)))
    die = (0, 0, to_units(size.group(1), units), to_units(size.group(2), units))

    rects = []
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    current = None
    for statement in (obs.group(1).split(";") if obs else []):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            current = words[1]
        elif current != layer:
            continue
        elif words[0] == "RECT":
            numbers = words[3:] if words[1] == "MASK" else words[1:]
            if len(numbers) != 4:
                fail("cannot read the %s obstruction '%s'" % (layer, statement.strip()))
            x0, y0, x1, y1 = (to_units(word, units) for word in numbers)
            rects.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        else:
            fail("%s obstruction '%s' is not a rectangle" % (layer, " ".join(words[:2])))
    return units, die, rects


def read_bands(path, layer, units):
    bands = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5:
            fail("cannot read band line '%s' of %s" % (line.strip(), path))
        if words[0] == layer:
            bands.append(tuple(to_units(word, units) for word in words[1:]))
    return bands


def read_def(path, layer, units):
    """Die area and the routing blockages on the layer, up to the special nets."""
    die = None
    scale = None
    bands = []
    section = None
    statement = ""
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = Decimal(units) / Decimal(words[3])
            elif words[0] == "DIEAREA":
                numbers = [Decimal(word) for word in re.findall(r"-?\d+", line)]
                die = tuple(int(round(number * scale)) for number in numbers[:4])
            elif words[0] == "BLOCKAGES":
                section = "blockages"
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
            elif section == "blockages":
                if words[0] == "END":
                    section = None
                    continue
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = re.search(r"LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
                    if match and match.group(1) == layer:
                        bands.append(tuple(int(round(Decimal(word) * scale)) for word in match.groups()[1:]))
                    statement = ""
    if die is None:
        fail("%s has no DIEAREA" % path)
    return die, bands


def measure(spans):
    total = 0
    end = None
    for low, high in sorted(spans):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def intersect(first, second):
    return [(max(a, c), min(b, d)) for a, b in first for c, d in second if max(a, c) < min(b, d)]


def check(die, bands, rects):
    """Obstructed area inside each band, and the open area outside all bands."""
    xs = sorted({die[0], die[2]} | {x for box in bands + rects for x in (box[0], box[2]) if die[0] < x < die[2]})
    in_band = [0] * len(bands)
    open_area = 0
    first_open = None
    for left, right in zip(xs, xs[1:]):
        width = right - left
        spans = [(box[1], box[3]) for box in rects if box[0] <= left and box[2] >= right]
        spans = intersect(spans, [(die[1], die[3])])
        band_spans = []
        for index, band in enumerate(bands):
            if band[0] <= left and band[2] >= right:
                band_spans.append((band[1], band[3]))
                in_band[index] += width * measure(intersect(spans, [(band[1], band[3])]))
        free = measure(band_spans + spans)
        uncovered = (die[3] - die[1]) - free
        if uncovered > 0:
            open_area += width * uncovered
            if first_open is None:
                first_open = left
    return in_band, open_area, first_open


def main():
    parser = argparse.ArgumentParser(description="Check that a block LEF obstructs M7 exactly outside the reserved bands")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--bands", help="reserved bands, one 'LAYER x0 y0 x1 y1' line each, in um")
    parser.add_argument("--def", dest="def_file", help="DEF of the block, for its die and M7 routing blockages")
    parser.add_argument("--macro", default="vse")
    parser.add_argument("--layer", default="M7")
    args = parser.parse_args()
    if not args.bands and not args.def_file:
        parser.error("give --bands, --def or both")

    # Read the abstract
    try:
        units, die, rects = read_lef(args.lef, args.macro, args.layer)
    except OSError as error:
        fail(str(error))
    print("LEF   %s: %s by %s um, %d %s obstruction rectangles" % (
        args.lef, die[2] / units, die[3] / units, len(rects), args.layer))

    # Read the bands and compare the die with the DEF
    bands = []
    try:
        if args.bands:
            bands = read_bands(args.bands, args.layer, units)
            print("Bands %s: %d on %s" % (args.bands, len(bands), args.layer))
        if args.def_file:
            def_die, def_bands = read_def(args.def_file, args.layer, units)
            print("DEF   %s: die %s, %d %s routing blockages" % (
                args.def_file, " ".join(str(value / units) for value in def_die), len(def_bands), args.layer))
            if def_die != die:
                fail("the LEF SIZE does not match the DEF die")
            if not args.bands:
                bands = def_bands
            elif def_bands and sorted(def_bands) != sorted(bands):
                fail("the band list and the DEF's %s blockages differ" % args.layer)
    except OSError as error:
        fail(str(error))
    if not bands:
        fail("no %s band to check" % args.layer)
    for band in bands:
        if band[0] < die[0] or band[1] < die[1] or band[2] > die[2] or band[3] > die[3] or band[0] >= band[2]:
            fail("band %s lies outside the block" % " ".join(str(value / units) for value in band))

    # Check each band and the area around them
    in_band, open_area, first_open = check(die, bands, rects)
    failed = 0
    for band, area in sorted(zip(bands, in_band)):
        span = "%s to %s um" % (band[0] / units, band[2] / units)
        if area:
            print("FAIL  band %s: %.3f um2 of %s obstruction" % (span, area / units ** 2, args.layer))
            failed += 1
        else:
            print("PASS  band %s: free of %s obstructions" % (span, args.layer))
    if open_area:
        print("FAIL  outside the bands: %.3f um2 of %s left open, the first at x = %s um" % (
            open_area / units ** 2, args.layer, first_open / units))
        failed += 1
    else:
        print("PASS  outside the bands: %s obstructed over the whole block" % args.layer)

    print("%s LEF check: %d of %d items failed" % ("FAIL" if failed else "PASS", failed, len(bands) + 1))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
