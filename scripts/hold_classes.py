#!/usr/bin/env python3
# Hold buffers by class

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from power_breakdown import (BUFFER, CLOCK_GATE, INVERTER, MACRO, PORT, REGISTER, Failure, Netlist, read_directions,
                             table, unit_of)

HOLD = re.compile(r"^hold\d+$")
CONE_DEPTH = 24


def is_hold(netlist, cell):
    return cell != PORT and HOLD.match(cell) is not None


def is_repeater(netlist, cell):
    return cell != PORT and (BUFFER.match(netlist.masters[cell]) or INVERTER.match(netlist.masters[cell]))


# Loads past a chain of cells that pass the test
def endpoints(netlist, cell, passes):
    found = []
    seen = {cell}
    stack = [cell]
    while stack:
        current = stack.pop()
        for net in netlist.output_nets(current):
            for load, pin in netlist.loads.get(net, []):
                if load != PORT and passes(netlist, load):
                    if load not in seen:
                        seen.add(load)
                        stack.append(load)
                else:
                    found.append((load, pin))
    return found


# Driver before a chain of hold buffers, buffers and inverters
def start_of(netlist, cell):
    seen = set()
    while cell not in seen:
        seen.add(cell)
        inputs = netlist.input_nets(cell)
        if len(inputs) != 1:
            return None
        source = netlist.driver.get(inputs[0])
        if source is None or source[0] == PORT or not is_repeater(netlist, source[0]):
            return source
        cell = source[0]
    return None


# Registers fed by a net through buffers and inverters, with their pins
def register_loads(netlist, net):
    found = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for load, pin in netlist.loads.get(current, []):
            if load == PORT:
                continue
            if is_repeater(netlist, load):
                stack.extend(netlist.output_nets(load))
            elif REGISTER.match(netlist.masters[load]):
                found.append((load, pin))
    return found


# Registers, macros and ports in the fan-out cone of a pin
def cone_registers(netlist, cell):
    found = []
    seen = {cell}
    frontier = [cell]
    for _ in range(CONE_DEPTH):
        following = []
        for current in frontier:
            for net in netlist.output_nets(current):
                for load, pin in netlist.loads.get(net, []):
                    if load == PORT:
                        found.append(("top level", "output ports"))
                    elif REGISTER.match(netlist.masters[load]) or MACRO.match(netlist.masters[load]) or CLOCK_GATE.match(netlist.masters[load]):
                        found.append((unit_of(load) or "top level", base_name(load)))
                    elif load not in seen:
                        seen.add(load)
                        following.append(load)
        frontier = following
        if not frontier:
            break
    return found


def base_name(cell):
    name = re.sub(r"(_clone\d+)$", "", cell)
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def endpoint_kind(netlist, cell, pin):
    if cell == PORT:
        return "output port"
    master = netlist.masters[cell]
    if REGISTER.match(master):
        if pin == "D":
            return "register D"
        if pin == "SE":
            return "register scan enable"
        if pin in ("RESETN", "SETN"):
            return "register reset"
        return f"register {pin}"
    if CLOCK_GATE.match(master):
        return "clock gate enable"
    return "logic input"


def main():
    parser = argparse.ArgumentParser(description="Classes of the hold buffers of a final netlist.")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--groups", type=int, default=15, help="endpoint groups to list")
    parser.add_argument("--out", help="output file instead of stdout")
    args = parser.parse_args()

    try:
        print(f"hold classes: reading {args.netlist}", file=sys.stderr)
        netlist = Netlist(args.netlist, read_directions(args.platform))
    except (Failure, OSError) as error:
        print(f"FAIL hold classes: {error}")
        return 1
    holds = sorted(cell for cell in netlist.masters if HOLD.match(cell))
    if not holds:
        print(f"FAIL hold classes: no hold buffer in {args.netlist}")
        return 1
    print(f"hold classes: {len(holds)} hold buffers", file=sys.stderr)

    classes = Counter()
    kinds = Counter()
    groups = Counter()
    masters = defaultdict(Counter)
    macros = Counter({cell: 0 for cell, master in netlist.masters.items() if MACRO.match(master)})
    for cell in holds:
        # Macro inputs behind hold buffers alone, as the layout's own count takes them
        direct = endpoints(netlist, cell, is_hold)
        ends = endpoints(netlist, cell, lambda netlist, load: is_hold(netlist, load) or is_repeater(netlist, load))
        start = start_of(netlist, cell)
        if any(load != PORT and MACRO.match(netlist.masters[load]) for load, _ in direct):
            label = "before a macro input"
            for macro in sorted({load for load, _ in direct if load != PORT and MACRO.match(netlist.masters[load])}):
                macros[macro] += 1
        elif any(load != PORT and REGISTER.match(netlist.masters[load]) and pin == "SI" for load, pin in ends):
            label = "scan path, ends at SI"
        else:
            label = None
            if start and start[0] != PORT and REGISTER.match(netlist.masters[start[0]]):
                neighbors = {load for load, pin in register_loads(netlist, netlist.pins[start[0]][start[1]]) if pin == "SI"}
                if any(load in neighbors for load, _ in ends):
                    label = "scan path, starts at the scan neighbor's output"
            if label is None:
                label = "other"
                end_kinds = Counter(endpoint_kind(netlist, load, pin) for load, pin in ends)
                kind = end_kinds.most_common(1)[0][0] if end_kinds else "no load"
                kinds[kind] += 1
                if kind == "no load":
                    group = ("top level", "no load")
                elif kind == "logic input":
                    reached = Counter()
                    for load, _ in ends:
                        if load != PORT:
                            reached.update(cone_registers(netlist, load))
                    group = reached.most_common(1)[0][0] if reached else ("top level", "no register")
                else:
                    load = next(load for load, pin in ends if endpoint_kind(netlist, load, pin) == kind)
                    group = ("top level", "output ports") if load == PORT else (unit_of(load) or "top level", base_name(load))
                groups[group] += 1
        classes[label] += 1
        masters[label][re.sub(r"_ASAP7.*", "", netlist.masters[cell])] += 1

    order = ["before a macro input", "scan path, ends at SI", "scan path, starts at the scan neighbor's output", "other"]
    rows = [[label, classes[label], f"{classes[label] / len(holds) * 100:.1f}",
             ", ".join(f"{master} {count}" for master, count in masters[label].most_common())] for label in order]
    rows.append("---")
    rows.append(["Total", len(holds), "100.0", ""])
    lines = [".. Generated by scripts/hold_classes.py", ""]
    lines += [f"Hold buffers (cells named hold followed by a number) of {os.path.basename(args.netlist)}.", ""]
    lines += table("Hold buffers by class", ["Class", "Buffers", "%", "Cells"], rows)
    rows = [[macro, count] for macro, count in sorted(macros.items())]
    lines += table("Hold buffers before each macro's inputs", ["Macro", "Buffers"], rows)
    rows = [[kind, count] for kind, count in kinds.most_common()]
    lines += table("Other hold buffers by endpoint kind", ["Endpoint", "Buffers"], rows)
    rows = [[unit, name, count] for (unit, name), count in groups.most_common(args.groups)]
    lines += table("Other hold buffers, top endpoint groups", ["Unit", "Endpoint group", "Buffers"], rows)
    lines += ["Logic inputs are grouped by the registers that are reached most often in their fan-out cone, "
              f"to a depth of {CONE_DEPTH} cells.", ""]
    output = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(output)
    else:
        print(output)
    print(f"FIGURE hold_cells {len(holds)}", file=sys.stderr)
    print(f"FIGURE hold_cells_at_macro_inputs {classes['before a macro input']}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL hold classes: crashed with {type(error).__name__}: {error}")
        raise
