#!/usr/bin/env python3
# Scan chain trace of a netlist

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 16
CHAIN_CLOCKS = ["clk"] * 15 + ["ring_clk"]
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.alias = {}
        body = re.search(r"^\s*module\s+\w+.*?;(.*)^\s*endmodule", text, re.S | re.M)
        if not body:
            raise ValueError("no module in %s" % path)
        for statement in body.group(1).split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
                continue
            assign = re.match(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)$", statement, re.S)
            if assign:
                self.alias[plain(assign.group(1))] = plain(assign.group(2))
                continue
            instance = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)$", statement, re.S)
            if not instance:
                continue
            master, name = instance.group(1), plain(instance.group(2))
            self.cells[name] = master
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", instance.group(3)):
                if net:
                    pins[pin] = plain(net)
            self.pins[name] = pins

        # Resolve assigned names to the nets behind them
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                pins[pin] = self.resolve(net)
                self.loads[pins[pin]].append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def driver(self, net):
        for name, pin in self.loads.get(net, []):
            if pin in ("Y", "GCLK"):
                return name, pin
        return None, None

    def clock_of(self, flop):
        # Follow the clock back through buffers, inverters and clock gates
        net = self.pins[flop].get("CLK")
        for _ in range(200):
            if net in ("clk", "ring_clk"):
                return net
            name, pin = self.driver(net)
            if name is None:
                return None
            net = self.pins[name].get("CLK" if pin == "GCLK" else "A")
        return None


def trace(netlist, chain):
    # Walk from scan_in through buffers and inverters to each SI pin in turn
    port_out = netlist.resolve("scan_out[%d]" % chain)
    net = netlist.resolve("scan_in[%d]" % chain)
    flops = []
    inverted = 0
    members = set()
    while True:
        frontier = [(net, 0)]
        reached = []
        ends = []
        seen = set()
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == port_out:
                ends.append(parity)
            for name, pin in netlist.loads.get(current, []):
                master = netlist.cells[name]
                if pin == "SI" and SCAN_FLOP.match(master):
                    reached.append((name, parity))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = netlist.pins[name].get("Y")
                    if output:
                        frontier.append((output, parity ^ bool(INVERTER.match(master))))
        if len(reached) == 1 and reached[0][0] not in members:
            name, parity = reached[0]
            flops.append(name)
            members.add(name)
            inverted ^= parity ^ 1
            net = netlist.pins[name].get("QN")
            if net is None:
                return flops, None, "%s has no QN net" % name
            continue
        if not reached and len(ends) == 1 and flops:
            return flops, inverted ^ ends[0], None
        if len(reached) > 1:
            return flops, None, "%d scan inputs on one net after %d flip-flops" % (len(reached), len(flops))
        if reached:
            return flops, None, "loop back to %s" % reached[0][0]
        return flops, None, "no scan input or scan_out after %d flip-flops" % len(flops)


def main():
    parser = argparse.ArgumentParser(description="Traces each scan chain of a netlist from scan_in to scan_out "
                                                 "and writes its length and polarity for the shift testbench.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="plusargs file for the testbench")
    args = parser.parse_args()

    # Read the netlist
    print("scan chains: reading %s" % args.netlist)
    try:
        netlist = Netlist(args.netlist)
    except (OSError, ValueError) as error:
        print("scan chains: cannot read the netlist: %s" % error)
        print("scan chains: FAIL")
        return 1
    scan_flops = {name for name, master in netlist.cells.items() if SCAN_FLOP.match(master)}
    print("scan chains: %d cells, %d scan flip-flops" % (len(netlist.cells), len(scan_flops)))

    # Trace every chain
    failed = 0
    chained = set()
    plusargs = ["+chains=%d" % CHAINS]
    print("%5s %7s %-9s %-8s %s" % ("chain", "length", "clock", "polarity", "result"))
    for chain in range(CHAINS):
        flops, inverted, fault = trace(netlist, chain)
        clocks = {netlist.clock_of(flop) for flop in flops}
        clock = clocks.pop() if len(clocks) == 1 else "mixed" if clocks else "none"
        if fault is None and clock != CHAIN_CLOCKS[chain]:
            fault = "on %s, wanted %s" % (clock, CHAIN_CLOCKS[chain])
        overlap = chained & set(flops)
        if fault is None and overlap:
            fault = "shares %d flip-flops with another chain" % len(overlap)
        chained.update(flops)
        polarity = "-" if inverted is None else ("inverted" if inverted else "true")
        print("%5d %7d %-9s %-8s %s" % (chain, len(flops), clock, polarity, fault or "traced"))
        if fault:
            failed += 1
        else:
            plusargs += ["+length%d=%d" % (chain, len(flops)), "+invert%d=%d" % (chain, inverted)]
    outside = len(scan_flops - chained)
    print("FIGURE scan_flops %d" % len(scan_flops))
    print("FIGURE scan_flops_outside_chains %d" % outside)
    if outside:
        print("scan chains: %d scan flip-flops are in no chain" % outside)
        failed += 1

    with open(args.out, "w") as out:
        out.write("\n".join(plusargs) + "\n")
    print("scan chains: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
