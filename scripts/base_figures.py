#!/usr/bin/env python3
"""Figures of a rebuilt ECO base."""
# Counts the placed cells and the routed wire length of the base's DEF and
# takes setup and hold slack from sign-off's report on it, so that the run
# record can hold them against the release's figures.
import argparse
import json
import re
import sys


def read_def(path):
    cells = 0
    units = None
    length = 0.0
    section = None
    point = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == 'UNITS':
                units = float(words[3])
            elif words[0] in ('COMPONENTS', 'NETS', 'SPECIALNETS') and section is None:
                section = words[0]
                continue
            elif words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == 'COMPONENTS' and words[0] == '-':
                master = words[2]
                if not master.startswith(('FILLER', 'TAPCELL', 'DECAP', 'fakeram')):
                    cells += 1
            elif section == 'NETS' and (words[0] == 'NEW' or 'ROUTED' in words or 'FIXED' in words):
                # Sum each routed segment, whose points carry * for a repeated coordinate
                last = None
                for x, y in point.findall(line):
                    if last is None:
                        last = (float(x), float(y))
                        continue
                    x_value = last[0] if x == '*' else float(x)
                    y_value = last[1] if y == '*' else float(y)
                    length += abs(x_value - last[0]) + abs(y_value - last[1])
                    last = (x_value, y_value)
    if units is None:
        sys.exit(f'base figures: no UNITS in {path}')
    return cells, length / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--name', required=True)
    parser.add_argument('--commit', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--expect', default='', help='the release\'s figures, as cells=N setup_ps=X hold_ps=X wire_um=X')
    args = parser.parse_args()

    cells, length = read_def(args.def_file)
    report = json.load(open(args.report))
    figures = report.get('figures') or {}
    missing = [key for key in ('setup_slack_ns', 'hold_slack_ns') if key not in figures]
    if missing:
        sys.exit(f'base figures: {args.report} has no {", ".join(missing)}')
    found = {
        'cells': cells,
        'setup_ps': round(figures['setup_slack_ns'] * 1000, 1),
        'hold_ps': round(figures['hold_slack_ns'] * 1000, 1),
        'wire_um': round(length, 1),
    }
    expected = {}
    for word in args.expect.split():
        key, _, value = word.partition('=')
        if key not in found or not value:
            sys.exit(f'base figures: cannot read the expected figure "{word}"')
        expected[key] = float(value) if key != 'cells' else int(value)

    # Compare each figure with the release's, to its last printed digit
    print(f'base {args.name} from commit {args.commit}')
    failed = 0
    for key, value in found.items():
        line = f'  {key:9s} {value:>12}'
        if key in expected:
            same = abs(value - expected[key]) < 0.051
            failed += not same
            line += f'   release {expected[key]:>12}  {"same" if same else "DIFFERS"}'
        print(line)
    if failed:
        sys.exit(f'base figures: FAIL, {failed} figure(s) of {args.name} differ from its release')
    if expected:
        print(f'base figures: PASS, {len(expected)} figures equal to the release\'s')


if __name__ == '__main__':
    main()
