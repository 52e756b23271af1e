#!/usr/bin/env python3
"""Worst paths with their stages and what limits them"""

import argparse
import re
import sys

POINT = re.compile(r"^\s*((?:-?[\d.]+\s+)+)([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
VALUE = re.compile(r"^\s*((?:-?[\d.]+\s+)+)(?:[\^v]\s+)?(clock uncertainty|clock reconvergence pessimism|library (?:setup|hold) time|"
                   r"input external delay|output external delay|data arrival time|data required time|slack \(\w+\))\s*$")


def register(name):
    """The RTL register of a flip-flop instance, and its chain stage."""
    plain = re.sub(r"\$_.*$", "", name)
    stage = re.search(r"(?:^|[./])stage(\d+)_", plain)
    return plain, f"stage {stage.group(1)}" if stage else "not in the chain"


def parse(block, period):
    head = dict(re.findall(r"^(Startpoint|Endpoint|Path Type): (\S+)", block, re.M))
    start, end, side = head["Startpoint"], head["Endpoint"], head["Path Type"]
    start_port = bool(re.search(r"^Startpoint: \S+ \(input port", block, re.M))
    end_port = bool(re.search(r"^Endpoint: \S+ \(output port", block, re.M))
    launch_lines, capture_lines = block.split("data arrival time", 1)
    path = {"start": start, "end": end, "side": side, "start_port": start_port, "end_port": end_port,
            "cells": [], "wire": 0.0, "external": 0.0, "macro_start": False}

    # Walk the launch clock and the data
    # An input's data starts at its external delay, which counts from the
    # clock pin of the register that the SDC names as reference.
    in_data = False
    previous_time = 0.0
    for line in launch_lines.split("\n"):
        value = VALUE.match(line)
        if value and value.group(2) == "input external delay":
            numbers = value.group(1).split()
            path["external"] = float(numbers[0])
            path["launch"] = previous_time
            in_data = True
            continue
        point = POINT.match(line)
        if not point:
            continue
        numbers = [float(number) for number in point.group(1).split()]
        pin, cell = point.group(3), point.group(4)
        delay, time = numbers[-2], numbers[-1]
        previous_time = time
        output = len(numbers) == 5
        if not in_data:
            if pin.startswith(start + "/") and not output:
                path["launch"] = time
            elif pin.startswith(start + "/") and output:
                in_data = True
                path["clock_to_output"] = delay
                path["macro_start"] = cell.startswith("fakeram")
            continue
        if output and cell != "in":
            path["cells"].append((pin.rpartition("/")[0], cell, delay))
        elif not output:
            path["wire"] += delay
            path["end_pin"] = pin
    path["arrival"] = previous_time

    # Walk the capture clock and the check
    for line in capture_lines.split("\n"):
        point = POINT.match(line)
        if point and point.group(3).startswith(end + "/"):
            path["capture"] = float(point.group(1).split()[-1]) - (period if side == "max" else 0.0)
        value = VALUE.match(line)
        if value:
            number = float(value.group(1).split()[-2 if len(value.group(1).split()) > 1 else 0])
            path[value.group(2).split(" (")[0]] = number
    path["slack"] = float(re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M).group(1))
    if end_port:
        path["capture"] = path.get("capture", path.get("launch", 0.0))
    return path


def count(number, word):
    return f"{number} {word}" if number == 1 else f"{number} {word}s"


def limit(path):
    cells = path["cells"]
    cell_delay = sum(delay for _, _, delay in cells)
    holds = [cell for cell in cells if cell[0].startswith("hold")]
    if path["side"] == "max":
        if path["start_port"]:
            return f"port budget, input delay {path['external']:.1f} ps"
        if path["end_port"]:
            return f"port budget, output delay {path.get('output external delay', 0.0):.1f} ps"
        if path["macro_start"]:
            return f"macro clock-to-output, {path['clock_to_output']:.1f} ps"
        if path["wire"] > 0.3 * (cell_delay + path["wire"]):
            return f"wire, {path['wire']:.1f} ps of {cell_delay + path['wire']:.1f} ps"
        return f"logic depth, {count(len(cells), 'cell')} in {cell_delay:.1f} ps"
    skew = path.get("capture", 0.0) - path.get("launch", 0.0)
    if path["start_port"]:
        return (f"port budget, input delay {path['external']:.1f} ps at the mean clock arrival, "
                f"capture clock {skew:+.1f} ps from it, {count(len(cells), 'cell')}")
    if holds:
        return f"hold buffer chain, {count(len(holds), 'hold cell')} of {sum(delay for _, _, delay in holds):.1f} ps"
    if path.get("end_pin", "").endswith("/SI") and not cells:
        return f"scan shift wire from the output to SI, against {skew:+.1f} ps of clock skew"
    return f"short path, {count(len(cells), 'cell')} in {cell_delay:.1f} ps against {skew:+.1f} ps of skew"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period", type=float, required=True, help="clock period in ps")
    parser.add_argument("reports", nargs="+", help="full path reports with input pins")
    arguments = parser.parse_args()

    for report in arguments.reports:
        blocks = [block for block in open(report).read().split("Startpoint: ")[1:]]
        if not blocks:
            sys.exit(f"worst paths: FAIL, no path in {report}")
        for number, block in enumerate(blocks, 1):
            path = parse("Startpoint: " + block, arguments.period)
            kind = "Setup" if path["side"] == "max" else "Hold"
            start_name, start_stage = (path["start"], "port") if path["start_port"] else register(path["start"])
            end_name, end_stage = (path["end"], "port") if path["end_port"] else register(path["end"])
            cells = path["cells"]
            buffers = sum(bool(re.match(r"(BUF|INV|HB)", cell)) for _, cell, _ in cells)
            holds = sum(name.startswith("hold") for name, _, _ in cells)
            print(f"{kind} {number}: slack {path['slack']:.1f} ps")
            print(f"  from  {start_name} ({start_stage}), clock {path.get('launch', 0.0):.1f} ps"
                  + ("" if path["start_port"] else f", clock to output {path.get('clock_to_output', 0.0):.1f} ps"))
            end_pin = "" if path["end_port"] else "/" + path.get("end_pin", "").rpartition("/")[2]
            print(f"  to    {end_name}{end_pin} ({end_stage}), clock {path.get('capture', 0.0):.1f} ps")
            print(f"  data  {len(cells)} cells in {sum(delay for _, _, delay in cells):.1f} ps (buffers and inverters {buffers}, "
                  f"hold cells {holds}), wires {path['wire']:.1f} ps")
            print(f"  limit {limit(path)}")
        print()


if __name__ == "__main__":
    main()
