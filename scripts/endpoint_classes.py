#!/usr/bin/env python3
"""Failing setup endpoints of clk by stage and by class

Reads the full paths that scripts/routed_endpoints.tcl writes with
ENDPOINTS_FAILING (one path for each endpoint with negative slack) and
tables them by the chain's stage of the endpoint and by what limits each.
The class of a path is the first that holds of:

  port         it starts or ends at a port of the block
  macro        it starts or ends at a row buffer
  clock skew   its capture clock comes earlier than its launch clock, after
               the common path's pessimism is given back, by more than the
               slack is short, so that it would pass with no skew
  wire         its wires take more than 30% of the data path's delay
  logic depth  all others
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from worst_paths import parse, register  # noqa: E402

CLASSES = ["logic depth", "wire", "port", "macro", "clock skew"]


def classify(path):
    cells = path["cells"]
    cell_delay = sum(delay for _, _, delay in cells)
    end_macro = bool(re.search(r"(?:^|/)u_ram$", path["end"])) or "fakeram" in path.get("end_cell", "")
    if path["start_port"] or path["end_port"]:
        return "port"
    if path["macro_start"] or end_macro:
        return "macro"
    skew = skew_of(path)
    if skew < 0 and path["slack"] - skew >= 0:
        return "clock skew"
    if path["wire"] > 0.3 * (cell_delay + path["wire"]):
        return "wire"
    return "logic depth"


def skew_of(path):
    """Capture less launch clock arrival, with the common path's pessimism given back"""
    return path.get("capture", 0.0) - path.get("launch", 0.0) + path.get("clock reconvergence pessimism", 0.0)


def stage_of(path):
    if path["end_port"]:
        return "port"
    return register(path["end"])[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--period", type=float, required=True, help="clock period in ps")
    parser.add_argument("--list", action="store_true", help="print every endpoint with its class")
    parser.add_argument("report", help="full paths of the failing endpoints")
    arguments = parser.parse_args()

    try:
        text = open(arguments.report).read()
    except OSError as error:
        sys.exit(f"endpoint classes: FAIL, {error}")
    blocks = text.split("Startpoint: ")[1:]
    if not blocks and "No paths found" not in text:
        sys.exit(f"endpoint classes: FAIL, {arguments.report} holds no path and does not say that none fails")

    table = {}
    paths = []
    for block in blocks:
        block = "Startpoint: " + block
        end_cell = re.search(r"^Endpoint: \S+ \(\w[^)]*\)", block, re.M)
        try:
            path = parse(block, arguments.period)
        except (KeyError, AttributeError, ValueError) as error:
            sys.exit(f"endpoint classes: FAIL, a path could not be read ({error}): {block[:200]}")
        if path["side"] != "max":
            sys.exit("endpoint classes: FAIL, a hold path among the setup paths")
        if not path["end_port"]:
            end_pin_cell = re.findall(r"\s" + re.escape(path["end"]) + r"/\S+ \((\S+)\)", block)
            path["end_cell"] = end_pin_cell[-1] if end_pin_cell else ""
        kind = classify(path)
        stage = stage_of(path)
        paths.append((path, stage, kind))
        entry = table.setdefault((stage, kind), [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += path["slack"]
        entry[2] = min(entry[2], path["slack"])

    def order(stage):
        match = re.match(r"stage (\d+)", stage)
        return (0, int(match.group(1)), "") if match else (1, 0, stage)

    print(f"{len(paths)} failing setup endpoints of clk at {arguments.period:g} ps, "
          f"TNS {sum(p['slack'] for p, _, _ in paths):.1f} ps, worst {min([p['slack'] for p, _, _ in paths] or [0.0]):.1f} ps")
    print()
    print(f"{'stage':<18} {'class':<12} {'count':>6} {'worst ps':>9} {'TNS ps':>9}")
    for stage, kind in sorted(table, key=lambda key: (order(key[0]), CLASSES.index(key[1]))):
        count, tns, worst = table[(stage, kind)]
        print(f"{stage:<18} {kind:<12} {count:>6} {worst:>9.1f} {tns:>9.1f}")
    print()
    print(f"{'class':<12} {'count':>6} {'worst ps':>9} {'TNS ps':>9}")
    for kind in CLASSES:
        rows = [p for p, _, k in paths if k == kind]
        if rows:
            print(f"{kind:<12} {len(rows):>6} {min(p['slack'] for p in rows):>9.1f} {sum(p['slack'] for p in rows):>9.1f}")
        else:
            print(f"{kind:<12} {0:>6} {'-':>9} {'-':>9}")
    if arguments.list:
        print()
        for path, stage, kind in sorted(paths, key=lambda item: item[0]["slack"]):
            cells = path["cells"]
            skew = skew_of(path)
            print(f"{path['slack']:7.1f}  {kind:<11}  {stage:<16}  {path['start']} -> {path['end']}  "
                  f"cells {len(cells)} {sum(d for _, _, d in cells):.1f}  wire {path['wire']:.1f}  skew {skew:+.1f}")


if __name__ == "__main__":
    main()
