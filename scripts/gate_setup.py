#!/usr/bin/env python3
"""Setup slack at the enables of the clock gates."""

import argparse
import re
import sys

ENDPOINT = re.compile(r"^(\S+)/ENA \((ICG\w+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)")
GATE = re.compile(r"^\s*(ICG\w+)\s+(\\?\S+)\s*\(")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="setup endpoint report of the routed design")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    args = parser.parse_args()

    # Read the gates of the netlist and their enables' slack
    try:
        with open(args.netlist) as netlist:
            gates = {match.group(2).lstrip("\\") for line in netlist if (match := GATE.match(line))}
        with open(args.report) as report:
            slack = {}
            for line in report:
                match = ENDPOINT.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    slack[name] = min(float(match.group(5)), slack.get(name, float("inf")))
    except OSError as error:
        print(f"gate setup: FAIL, {error}")
        return 1
    print(f"gate setup: {len(gates)} clock gates in the netlist, {len(slack)} enables timed")
    if not gates:
        print("gate setup: FAIL, no clock gate in the netlist")
        return 1

    # List every gate, worst first
    print(f"{'clock gate':64s} {'slack ps':>9s}")
    for name, value in sorted(slack.items(), key=lambda item: item[1]):
        print(f"{name:64s} {value:9.1f}")
    missing = sorted(gates - set(slack))
    for name in missing:
        print(f"{name:64s} {'untimed':>9s}")
    failing = [name for name, value in slack.items() if value < 0]
    if missing or failing:
        print(f"gate setup: FAIL, {len(missing)} enables untimed, {len(failing)} with negative slack")
        return 1
    print(f"gate setup: PASS, worst enable slack {min(slack.values()):.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
