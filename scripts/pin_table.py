#!/usr/bin/env python3
# Signal pin table of a routed layout: each pin's edge, layer and position
#
# Written to keep a derivative's pins where release 1.0 has them: the
# derivative's pin step reads the table (flow/io_pins.tcl) and the
# floorplan check holds the derivative's pins to it
# (scripts/check_floorplan.py --pins). West and east pins are given by
# their height, south pins by their offset from the die's south-west
# corner; each position is the pin's centre in um.

import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not block:
        sys.exit("pin table: no PINS section in %s" % path)
    pins = []
    for item in re.split(r";\s*\n", block.group(1)):
        if "+ USE SIGNAL" not in item:
            continue
        name = re.search(r"-\s+(\S+)", item).group(1)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", item)
        if not layer or not place:
            sys.exit("pin table: pin %s has no layer or no position" % name)
        x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
        x = (int(place.group(1)) + (x0 + x1) / 2) / units
        y = (int(place.group(2)) + (y0 + y1) / 2) / units
        pins.append((name, layer.group(1), x, y))
    return die, pins


def side_of(die, x, y):
    lx, ly, ux, uy = die
    distances = {"west": x - lx, "east": ux - x, "south": y - ly, "north": uy - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--source", required=True, help="what the DEF is, for the table's header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, pins = read_pins(args.def_file)
    if not pins:
        sys.exit("pin table: no signal pins in %s" % args.def_file)
    lines = ["# Signal pins of %s" % args.source,
             "# Written by scripts/pin_table.py; do not edit.",
             "# pin edge layer position_um (height for west and east, offset from the south-west corner for south)"]
    for name, layer, x, y in sorted(pins, key=lambda pin: pin[0]):
        side = side_of(die, x, y)
        position = y - die[1] if side in ("west", "east") else x - die[0]
        lines.append("%s %s %s %.4f" % (name, side, layer, position))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("pin table: %d pins written to %s" % (len(pins), args.out))


if __name__ == "__main__":
    main()
