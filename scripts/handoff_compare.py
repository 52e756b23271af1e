#!/usr/bin/env python3
"""Port slack of the standalone constraints against the source constraints"""

import argparse
import math
import sys


class TableError(Exception):
    pass


def read_table(path):
    """Return {(kind, name): (setup, hold)} with None for an unconstrained side."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"can't read {path}: {error.strerror}")
    rows = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or fields[0] not in ("port", "endpoint"):
            raise TableError(f"{path}:{number}: can't parse '{line}'")
        kind, name = fields[:2]
        slacks = []
        for text in fields[2:]:
            if text == "none":
                slacks.append(None)
                continue
            try:
                value = float(text)
            except ValueError:
                raise TableError(f"{path}:{number}: '{text}' is not a slack")
            if not math.isfinite(value):
                raise TableError(f"{path}:{number}: '{text}' is not a slack")
            slacks.append(value)
        if (kind, name) in rows:
            raise TableError(f"{path}:{number}: {kind} {name} appears twice")
        rows[kind, name] = tuple(slacks)
    if not any(kind == "port" and slacks != (None, None) for (kind, _), slacks in rows.items()):
        raise TableError(f"{path}: no port has a constrained path")
    return rows


def gap(source, standalone):
    """Difference of two slacks in ps, infinite where only one is constrained."""
    if source is None or standalone is None:
        return 0.0 if source is standalone else math.inf
    return abs(source - standalone)


def compare(label, source_path, standalone_path, tolerance):
    """Print the case's summary and differences; return the number of rows that differ."""
    source = read_table(source_path)
    standalone = read_table(standalone_path)
    differing = []
    largest = 0.0
    for key in sorted(set(source) | set(standalone)):
        if key not in source or key not in standalone:
            side = "source" if key not in source else "standalone"
            differing.append(f"{key[0]} {key[1]}: missing from the {side} table")
            continue
        for check, old, new in zip(("setup", "hold"), source[key], standalone[key]):
            difference = gap(old, new)
            largest = max(largest, difference)
            if difference > tolerance:
                differing.append(f"{key[0]} {key[1]} {check}: {old} ps from the source, {new} ps standalone")

    ports = [slacks for (kind, _), slacks in source.items() if kind == "port"]
    timed = sum(1 for slacks in ports if slacks != (None, None))
    endpoints = sum(1 for kind, _ in source if kind == "endpoint")
    worst = []
    for column in (0, 1):
        values = [slacks[column] for slacks in ports if slacks[column] is not None]
        worst.append(f"{min(values):.3f} ps" if values else "none")
    print(f"{label}: {len(ports)} ports ({timed} timed) and {endpoints} endpoints compared, worst port slack "
          f"setup {worst[0]} hold {worst[1]}, largest difference {largest:.4f} ps")
    for line in differing:
        print(f"  {line}")
    return len(differing)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", nargs=3, action="append", required=True,
                        metavar=("LABEL", "SOURCE", "STANDALONE"),
                        help="name of the mode and corner, then its two slack tables")
    parser.add_argument("--tolerance", type=float, default=0.05, help="largest difference in ps")
    arguments = parser.parse_args()

    failed = False
    for label, source, standalone in arguments.case:
        try:
            if compare(label, source, standalone, arguments.tolerance):
                failed = True
        except TableError as error:
            print(f"{label}: {error}")
            failed = True
    print(f"handoff sdc: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
