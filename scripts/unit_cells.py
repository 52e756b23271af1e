#!/usr/bin/env python3
# Cell count by unit

import argparse
import re
import sys


def read_counts(path):
    counts = {}
    module = None
    for line in open(path):
        header = re.match(r"=== (\S+) ===", line)
        if header:
            module = header.group(1)
            continue
        total = re.match(r"\s*(\d+)\s+([\d.]+) cells$", line)
        if total and module and module not in counts:
            counts[module] = (int(total.group(1)), float(total.group(2)))
    return counts


def read_children(path, modules):
    # Instances of kept modules inside each module of the netlist
    children = {}
    current = None
    for line in open(path):
        start = re.match(r"\s*module\s+(\\?\S+?)\s*[(#;]", line)
        if start:
            current = start.group(1).lstrip("\\")
            children[current] = []
            continue
        if line.strip().startswith("endmodule"):
            current = None
            continue
        if current is None:
            continue
        inst = re.match(r"\s*(\\?\S+)\s+(\\?\S+)\s*\(", line)
        if inst and inst.group(1).lstrip("\\") in modules:
            children[current].append((inst.group(2).lstrip("\\"), inst.group(1).lstrip("\\")))
    return children


def main():
    parser = argparse.ArgumentParser(description="Sums a hierarchical cell report by instance.")
    parser.add_argument("--report", required=True, help="cell usage by module")
    parser.add_argument("--netlist", required=True, help="hierarchical netlist of the same run")
    parser.add_argument("--depth", type=int, default=2, help="instance levels to list")
    args = parser.parse_args()

    counts = read_counts(args.report)
    if "vse" not in counts:
        sys.exit("unit cells: no module vse in %s" % args.report)
    children = read_children(args.netlist, set(counts))

    # Cells of a module with everything below it
    def total(module):
        cells, area = counts.get(module, (0, 0.0))
        for name, child in children.get(module, []):
            child_cells, child_area = total(child)
            cells, area = cells + child_cells, area + child_area
        return cells, area

    rows = []

    def walk(module, path, level):
        for name, child in sorted(children.get(module, [])):
            cells, area = total(child)
            rows.append((path + name, level, cells, area))
            if level < args.depth:
                walk(child, path + name + ".", level + 1)

    walk("vse", "", 1)
    top_cells, top_area = counts["vse"]
    grand_cells, grand_area = total("vse")
    print("%-44s %8s %11s" % ("instance", "cells", "area um2"))
    for name, level, cells, area in rows:
        print("%-44s %8d %11.1f" % ("  " * (level - 1) + name, cells, area))
    print("%-44s %8d %11.1f" % ("(top-level glue)", top_cells, top_area))
    print("%-44s %8d %11.1f" % ("total", grand_cells, grand_area))


if __name__ == "__main__":
    main()
