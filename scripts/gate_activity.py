#!/usr/bin/env python3
# Clock gate activity from sign-off

import argparse
import os
import sys

from power_breakdown import (CLOCK_GATE, MACRO, REGISTER, Failure, Netlist, read_activity, read_directions,
                             read_limits, read_report, table, trace_clocks, unit_of)


def main():
    parser = argparse.ArgumentParser(description="Edges of every clock gate's output in the gather window and the rest of the row.")
    parser.add_argument("--window", required=True, help="sign-off folder of the gather window")
    parser.add_argument("--row", required=True, help="sign-off folder of the row period")
    parser.add_argument("--netlist", required=True, help="final netlist of the same layout")
    parser.add_argument("--window-cycles", type=int, default=2071)
    parser.add_argument("--row-cycles", type=int, default=5120)
    parser.add_argument("--limits", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "vse_2lane.limits.toml"))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", help="output file instead of stdout")
    args = parser.parse_args()

    try:
        _, period = read_limits(args.limits)
        spans = {"window": args.window_cycles * period, "row": args.row_cycles * period}

        # Check that the cycle counts match sign-off's windows
        for label, folder in (("window", args.window), ("row", args.row)):
            counted = read_report(os.path.join(folder, "report.json"))["workload_ns"]
            if abs(counted - spans[label]) > 0.5 * period:
                raise Failure(f"{label}: {spans[label]:.3f} ns from the cycle count, sign-off counted {counted:.3f} ns")

        print(f"gate activity: reading {args.netlist}", file=sys.stderr)
        netlist = Netlist(args.netlist, read_directions(args.platform))
        _, _, sinks = trace_clocks(netlist)
        gates = sorted(name for name, master in netlist.masters.items() if CLOCK_GATE.match(master))
        if not gates:
            raise Failure("no clock gate in the netlist")
        activity = {}
        for label, folder in (("window", args.window), ("row", args.row)):
            print(f"gate activity: reading the {label} activity", file=sys.stderr)
            activity[label] = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    except (Failure, OSError) as error:
        print(f"FAIL gate activity: {error}")
        return 1

    # Gated outputs and what they clock
    rows = []
    notes = []
    status = 0
    for gate in gates:
        outputs = [pin for pin, net in netlist.pins[gate].items() if netlist.driver.get(net) == (gate, pin)]
        if outputs != ["GCLK"]:
            print(f"FAIL gate activity: {gate} drives {outputs}, not one GCLK")
            return 1
        below = [cell for (cell, _), (_, nearest) in sinks.items() if nearest == gate]
        registers = sum(1 for cell in below if REGISTER.match(netlist.masters[cell]))
        macros = sum(1 for cell in below if MACRO.match(netlist.masters[cell]))
        edges = {}
        for label in ("window", "row"):
            # Sign-off names a pin by its instance path with '.' separators and the pin after a last '.'
            key = f"{gate}.GCLK"
            if key not in activity[label]:
                print(f"FAIL gate activity: the {label} activity has no entry {key} for the output of {gate}")
                return 1
            rate = activity[label][key][0]
            edges[label] = rate * spans[label] * 1e-9 / 2

            # Check that the loads of the gated net carry the same rate
            net = netlist.pins[gate]["GCLK"]
            for load, pin in netlist.loads.get(net, []):
                entry = activity[label].get(f"{load}.{pin}")
                if entry is None or abs(entry[0] - rate) > 1e-3 * max(rate, 1.0):
                    notes.append(f"{label}: {load}.{pin} on {gate}'s output has {entry}, the gate {rate:.6g}")
            enable = activity[label].get(f"{gate}.ENA")
            if enable is None:
                print(f"FAIL gate activity: the {label} activity has no entry {gate}.ENA")
                return 1
            edges[label + " enable"] = enable[1]
        rest = edges["row"] - edges["window"]
        rest_cycles = args.row_cycles - args.window_cycles
        rows.append([gate, unit_of(gate) or "top level", registers, macros,
                     f"{edges['window']:.0f}", f"{edges['window'] / args.window_cycles * 100:.1f}",
                     f"{rest:.0f}", f"{rest / rest_cycles * 100:.1f}",
                     f"{edges['row'] / args.row_cycles * 100:.1f}"])
        if rest < -0.5:
            notes.append(f"{gate}: the row has fewer edges than the window ({rest:.1f})")
            status = 1

    on_clk = sum(1 for (cell, _), (root, _) in sinks.items() if root == "clk" and REGISTER.match(netlist.masters[cell]))
    gated = sum(row[2] for row in rows)
    lines = [".. Generated by scripts/gate_activity.py", ""]
    lines += [f"Rising edges of each gated clock: the rate that sign-off set on the gate's GCLK pin times the span, halved. "
              f"The window is {args.window_cycles} cycles, the row {args.row_cycles}, the rest of the row "
              f"{args.row_cycles - args.window_cycles} (row edges less window edges). The enable share is edges over cycles.", ""]
    lines += table("Clock gates", ["Gate", "Unit", "Registers", "Macros", "Window edges", "Window %", "Rest edges", "Rest %", "Row %"], rows)
    lines += [f"{len(gates)} clock gates hold {gated} of the {on_clk} register clock pins on clk.", ""]
    if notes:
        lines += ["Notes", "-----", "", "::", ""] + ["   " + note for note in notes] + [""]
    output = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(output)
    else:
        print(output)
    print(f"{'PASS' if status == 0 else 'FAIL'} gate activity: {len(gates)} gates, {gated} registers below them, {len(notes)} notes",
          file=sys.stderr)
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL gate activity: crashed with {type(error).__name__}: {error}")
        raise
