#!/usr/bin/env python3
# Table of the register copies

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import CHAINS, Netlist, plain, trace  # noqa: E402


def read_slack(path):
    slack = {}
    with open(path) as report:
        for line in report:
            if line.startswith("#") or not line.strip():
                continue
            register, copy, value = line.rsplit(None, 2)
            slack[copy] = float(value)
    return slack


def read_record(path):
    registers = []
    with open(path) as record:
        for line in record:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.replace("{", " ").replace("}", " ").split()
            name, fanout, direct, slack, copies = fields[:5]
            members = [(fields[index], int(fields[index + 1]), int(fields[index + 2]))
                       for index in range(5, len(fields), 3)]
            registers.append((name, int(fanout), float(slack), members))
    return registers


def main():
    parser = argparse.ArgumentParser(description="Writes the table of register copies as reStructuredText.")
    parser.add_argument("--record", required=True, help="clone record of the placement step")
    parser.add_argument("--placed", required=True, help="slack of each copy after detailed placement")
    parser.add_argument("--routed", help="slack of each copy on the routed design at sign-off")
    parser.add_argument("--before", help="slack of the same registers on a routed design without copies")
    parser.add_argument("--placed-before", help="slack of the same registers on a placed design without copies")
    parser.add_argument("--netlist", required=True, help="final netlist, for the chain of each copy")
    args = parser.parse_args()

    print("clone table: reading %s" % args.record, file=sys.stderr)
    registers = read_record(args.record)
    placed = read_slack(args.placed)
    routed = read_slack(args.routed) if args.routed else {}
    before = read_slack(args.before) if args.before else {}
    placed_before = read_slack(args.placed_before) if args.placed_before else {}

    print("clone table: tracing the chains of %s" % args.netlist, file=sys.stderr)
    netlist = Netlist(args.netlist)
    chain_of = {}
    for chain in range(CHAINS):
        flops, polarity, fault = trace(netlist, chain)
        if fault:
            print("clone table: chain %d is broken: %s" % (chain, fault), file=sys.stderr)
            return 1
        for position, flop in enumerate(flops):
            chain_of[plain(flop).replace("\\", "")] = (chain, position)

    missing = [member[0] for register in registers for member in register[3] if member[0] not in chain_of]
    if missing:
        print("clone table: %d copies are in no chain, first %s" % (len(missing), missing[0]), file=sys.stderr)
        return 1

    columns = ["Register", "Fanout", "Copies", "Fanout of each", "At cloning", "Placed before", "Placed after",
               "Routed before", "Routed after", "Chains"]
    rows = []
    copies = 0
    for name, fanout, slack, members in registers:
        names = [member[0] for member in members]
        worst = lambda table: "%.1f" % min(table[copy] for copy in names) if all(copy in table for copy in names) else ""
        rows.append([name, str(fanout), str(len(members)),
                     " / ".join(str(member[2]) for member in members), "%.1f" % slack,
                     "%.1f" % placed_before[name] if name in placed_before else "", worst(placed),
                     "%.1f" % before[name] if name in before else "", worst(routed),
                     " / ".join(str(chain_of[copy][0]) for copy in names)])
        copies += len(members) - 1

    print(".. list-table::")
    print("   :header-rows: 1")
    print("")
    for row in [columns] + rows:
        print("   * - " + row[0])
        for cell in row[1:]:
            print("     - " + cell)
    print("clone table: %d registers, %d copies" % (len(registers), copies), file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
