#!/usr/bin/env python3
"""Fan-in cones of the changed registers."""
# Reads the new synthesized netlist and writes the patch that the ECO's
# cone step applies to the routed database: each changed or added
# register's combinational fan-in, back to register outputs, ports, macro
# pins and ties. Cells and nets of the cones are renamed with a prefix,
# because the synthesized names repeat in the routed database.
import argparse
import glob
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$')
CONNECTION = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)')


def read_directions(lef_files):
    directions = {}
    macro = pin = None
    for path in lef_files:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
                directions[macro] = {}
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_netlist(path):
    cells = {}
    lines = open(path).read().splitlines()
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if match and match.group(1) not in ('module', 'input', 'output', 'wire'):
            master, name = match.groups()
            pins = {}
            index += 1
            while index < len(lines) and not lines[index].strip().startswith(');'):
                for pin, net in CONNECTION.findall(lines[index]):
                    pins[pin] = net.strip()
                index += 1
            cells[name.lstrip('\\')] = (master, pins)
        index += 1
    return cells


def is_register(master):
    return master.startswith('DFF') or master.startswith('SDF')


def is_clock_gate(master):
    return master.startswith('ICG')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--changed', required=True, help='changed registers, one a line')
    parser.add_argument('--added', required=True, help='registers that only the new netlist has')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--prefix', default='eco_hw')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    lef_files = [name for pattern in args.lef for name in sorted(glob.glob(pattern))]
    directions = read_directions(lef_files)
    cells = read_netlist(args.netlist)
    print(f'eco cones: {len(cells)} cells in {args.netlist}')

    # Map each net to its driver
    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            sys.exit(f'eco cones: no LEF for {master} of {name}')
        for pin, net in pins.items():
            if directions[master].get(pin) == 'OUTPUT':
                drivers[net] = (name, pin)

    # Trace a clock net back through buffers to its port or clock gate
    def clock_source(net):
        while net in drivers:
            name, pin = drivers[net]
            master, pins = cells[name]
            if is_clock_gate(master):
                return ('gate', name)
            if not (master.startswith('BUF') or master.startswith('HB')) or 'A' not in pins:
                sys.exit(f'eco cones: clock net {net} is driven by {master} {name}')
            net = pins['A']
        return ('port', net)

    changed = [line.strip() for line in open(args.changed) if line.strip()]
    added = [line.strip() for line in open(args.added) if line.strip()]
    for name in changed:
        if name not in cells or not is_register(cells[name][0]):
            sys.exit(f'eco cones: changed register {name} is not a register of the new netlist')

    # Walk each register's D input back to registers, ports, macros and ties
    cone = set()
    sources = {}
    pending = [cells[name][1]['D'] for name in changed]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            sources[net] = ('port', net)
            continue
        name, pin = driver
        master, pins = cells[name]
        if is_register(master) or is_clock_gate(master) or master.startswith('fakeram'):
            sources[net] = ('register' if is_register(master) else 'cell', name, pin)
            continue
        if master.startswith('TIE'):
            sources[net] = ('tie', master)
            continue
        cone.add(name)
        for input_pin, input_net in pins.items():
            if directions[master].get(input_pin) == 'INPUT':
                pending.append(input_net)

    # Name the cone's nets afresh, keeping the sources' names for lookup
    inner = {}
    for name in sorted(cone):
        for pin, net in cells[name][1].items():
            if net not in sources and net not in inner:
                inner[net] = f'{args.prefix}_net_{len(inner)}'

    with open(args.out, 'w') as out:
        out.write('# generated by scripts/eco_cones.py from the new synthesized netlist\n')
        for name in added:
            master, pins = cells[name]
            out.write(f'register {{{name}}} {master} ' + ' '.join(f'{{{word}}}' for word in clock_source(pins['CLK'])) + '\n')
        for net, source in sorted(sources.items()):
            out.write(f'source {{{net}}} {source[0]} ' + ' '.join(f'{{{word}}}' for word in source[1:]) + '\n')
        for index, name in enumerate(sorted(cone)):
            master, pins = cells[name]
            out.write(f'cell {args.prefix}_{index} {master} {{{name}}} ' +
                      ' '.join(f'{pin} {{{inner.get(net, net)}}}' for pin, net in sorted(pins.items())) + '\n')
        for name in changed:
            net = cells[name][1]['D']
            out.write(f'sink {{{name}}} D {{{inner.get(net, net)}}}\n')

    kinds = {}
    for source in sources.values():
        kinds[source[0]] = kinds.get(source[0], 0) + 1
    print(f'eco cones: {len(changed)} registers, {len(added)} of them added, {len(cone)} cells, '
          f'{len(inner)} nets inside, sources ' + ', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items())))


if __name__ == '__main__':
    main()
