#!/usr/bin/env python3
"""Changed registers from the equivalence report."""
# Reads the checker's report on the release netlist (with partners for the
# new registers) against the new netlist. Each point that differs names a
# register whose next state changed. Any other ending fails: a full pass
# means the RTL change reached no register, and an undecided point could
# hide one.
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--report', required=True)
    parser.add_argument('--exit-code', type=int, required=True)
    parser.add_argument('--added', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        sys.exit(f'changed registers: FAIL, no report: {error}')
    if args.exit_code == 0:
        sys.exit('changed registers: FAIL, the netlists are equal, so the change reached no register')
    reasons = report.get('reasons') or []
    codes = [reason.get('code') for reason in reasons]
    if args.exit_code != 2 or codes != ['points-left']:
        sys.exit(f'changed registers: FAIL, checker exit {args.exit_code}, reasons {codes}: {report.get("why")}')
    diagnosis = report.get('diagnosis') or {}
    if diagnosis.get('undecided', 0) and diagnosis.get('failing_found', 0) == 0:
        sys.exit('changed registers: FAIL, no point was found to differ')
    match = re.search(r'(\d+) compare points seem to differ and (\d+) are not decided', reasons[0].get('detail', ''))
    if not match:
        sys.exit(f'changed registers: FAIL, cannot read "{reasons[0].get("detail")}"')
    differing, undecided = int(match.group(1)), int(match.group(2))
    if undecided:
        sys.exit(f'changed registers: FAIL, {undecided} points undecided')

    # Name the register of each differing point
    objects = reasons[0].get('objects') or []
    if len(objects) != differing or reasons[0].get('objects_count') != differing:
        sys.exit(f'changed registers: FAIL, {differing} points differ but the report lists {len(objects)}')
    changed = set()
    for entry in objects:
        point = re.fullmatch(r'differs (\S+):(\w+)', entry)
        if not point:
            sys.exit(f'changed registers: FAIL, cannot read point "{entry}"')
        if not re.search(r'\$_\w+$', point.group(1)):
            sys.exit(f'changed registers: FAIL, point {point.group(1)} is not a register')
        changed.add(point.group(1))

    added = {line.strip() for line in open(args.added) if line.strip()}
    missing = added - changed
    if missing:
        sys.exit(f'changed registers: FAIL, added registers not found to differ: {sorted(missing)}')
    with open(args.out, 'w') as out:
        out.write(''.join(f'{name}\n' for name in sorted(changed)))
    print(f'changed registers: {len(changed)} registers from {differing} differing points, '
          f'{len(added)} of them added; list in {args.out}')


if __name__ == '__main__':
    main()
