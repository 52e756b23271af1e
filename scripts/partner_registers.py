#!/usr/bin/env python3
"""Partner registers for the changed-register proof."""
# Registers that only the new netlist holds get a partner of the same name
# and cell in a copy of the release netlist. The partner loads 0 on every
# edge, so the checker can pair every register, and each new register
# counts as changed.
import argparse
import re
import sys

REGISTER = re.compile(r'^\s*(DFF\w+)\s+(\\\S+|\w+)\s*\(\s*$')


def registers(path):
    found = {}
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines):
        match = REGISTER.match(line)
        if not match:
            continue
        cell, name = match.groups()
        pins = {}
        for follow in lines[index + 1:index + 8]:
            for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', follow):
                pins[pin] = net.strip()
            if follow.strip().startswith(');'):
                break
        found[name] = (cell, pins)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--release', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--added', required=True)
    args = parser.parse_args()

    old = registers(args.release)
    new = registers(args.new)
    if not old or not new:
        sys.exit('partner registers: no register found in a netlist')
    removed = sorted(set(old) - set(new))
    added = sorted(set(new) - set(old))
    print(f'partner registers: {len(old)} in the release, {len(new)} in the new netlist, '
          f'{len(added)} added, {len(removed)} removed')
    if removed:
        for name in removed:
            print(f'  removed {name}')
        sys.exit('partner registers: FAIL, the new netlist lost registers of the release')

    # Take the clock port of each new register's domain
    partners = []
    for name in added:
        cell, pins = new[name]
        clock = 'ring_clk' if pins.get('CLK') == 'ring_clk' or 'u_ring.u_node.' in name else 'clk'
        outputs = ''.join(f'.{pin}(), ' for pin in pins if pin.startswith('Q'))
        partners.append(f'  {cell} {name} ( {outputs}.CLK({clock}), .D(1\'b0) );')

    text = open(args.release).read()
    end = text.rfind('endmodule')
    with open(args.out, 'w') as out:
        out.write(text[:end] + '\n'.join(partners) + '\n' + text[end:])
    with open(args.added, 'w') as out:
        out.write(''.join(name.lstrip('\\') + '\n' for name in added))


if __name__ == '__main__':
    main()
