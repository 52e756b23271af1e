#!/usr/bin/env python3
# Register copies merged into their originals

import argparse
import re
import sys

COPY = re.compile(r"^(.*)_clone[0-9]+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
SHARED_PINS = ("D", "CLK", "SE")
BUFFER = re.compile(r"^(BUF|HB)")


def main():
    parser = argparse.ArgumentParser(
        description="Checks that every register copy shares its original's cell and the sources of its D, CLK "
                    "and SE nets, through buffers, "
                    "and writes the netlist with each copy merged into its original.")
    parser.add_argument("--netlist", required=True, help="placed netlist with the copies")
    parser.add_argument("--out", required=True, help="netlist with the copies merged")
    args = parser.parse_args()

    print("merge clones: reading %s" % args.netlist)
    text = open(args.netlist).read()
    cells = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells[name] = (match.group(1), pins, match.span())

    # Trace each net back through buffers to the cell that drives it
    buffered = {pins["Y"]: pins["A"] for cell, pins, _ in cells.values()
                if BUFFER.match(cell) and pins.get("Y") and pins.get("A")}

    def source(net):
        seen = set()
        while net in buffered and net not in seen:
            seen.add(net)
            net = buffered[net]
        return net

    # Hold each copy to its original
    copies = sorted(name for name in cells if COPY.match(name))
    faults = []
    renames = {}
    for copy in copies:
        original = COPY.match(copy).group(1)
        if original not in cells:
            faults.append("%s has no original" % copy)
            continue
        copy_cell, copy_pins, _ = cells[copy]
        original_cell, original_pins, _ = cells[original]
        if copy_cell != original_cell:
            faults.append("%s is a %s, its original a %s" % (copy, copy_cell, original_cell))
        for pin in SHARED_PINS:
            if not copy_pins.get(pin) or source(copy_pins.get(pin)) != source(original_pins.get(pin)):
                faults.append("%s pin %s is on %s, its original's on %s, with different sources" % (
                    copy, pin, copy_pins.get(pin), original_pins.get(pin)))
        if not copy_pins.get("QN") or not original_pins.get("QN"):
            faults.append("%s or its original has no QN net" % copy)
            continue
        renames[copy_pins["QN"]] = original_pins["QN"]
    print("merge clones: %d copies of %d registers" % (len(copies), len({COPY.match(name).group(1) for name in copies})))
    if faults:
        for fault in faults:
            print("merge clones: %s" % fault)
        print("merge clones: FAIL")
        return 1

    # Drop the copies and hand their loads to the originals
    spans = sorted((cells[copy][2] for copy in copies), reverse=True)
    for start, end in spans:
        text = text[:start] + text[end:]

    def rename(match):
        net = match.group(2).strip()
        if net not in renames:
            return match.group(0)
        target = renames[net]
        return ".%s(%s)" % (match.group(1), target + " " if target.startswith("\\") else target)

    text = PIN.sub(rename, text)
    for net in renames:
        text = re.sub(r"^\s*wire\s+%s\s*;\n" % re.escape(net), "", text, flags=re.M)
    left = [net for net in renames if re.search(r"\(\s*%s\s*\)" % re.escape(net), text)]
    if left or "_clone" in text.replace("_clone_", ""):
        print("merge clones: copies left in the merged netlist, first %s" % (left[:1] or ["a name"])[0])
        print("merge clones: FAIL")
        return 1
    open(args.out, "w").write(text)
    print("merge clones: %d copies merged into %s" % (len(copies), args.out))
    print("merge clones: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
