#!/usr/bin/env python3
"""Write the removed cells of an ECO into a sign-off configuration."""
# Replaces the except list of the [frozen] table with the cells that the
# ECO's cone step removed, as the database names them, and any extra names
# given. The list is written in full, so that the frozen check counts every
# other start cell.
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--removed', required=True, help='removed cells, name and master on each line')
    parser.add_argument('--extra', action='append', default=[], help='another name or pattern to keep in the list')
    parser.add_argument('--config', required=True)
    args = parser.parse_args()

    names = []
    for line in open(args.removed):
        words = line.split()
        if words:
            names.append(words[0].replace('\\', ''))
    if not names:
        sys.exit(f'frozen except: no removed cell in {args.removed}')

    text = open(args.config).read()
    table = re.search(r'^\[frozen\]\n(.*?)(?=^\[|\Z)', text, re.S | re.M)
    if not table:
        sys.exit(f'frozen except: no [frozen] table in {args.config}')
    entries = ''.join(f'  "{name}",\n' for name in args.extra + sorted(names))
    body = table.group(1)
    replaced, count = re.subn(r'^except = \[\n.*?^\]\n', f'except = [\n{entries}]\n', body, flags=re.S | re.M)
    if count != 1:
        sys.exit(f'frozen except: the [frozen] table of {args.config} needs one "except = [" list over several lines')
    with open(args.config, 'w') as out:
        out.write(text[:table.start(1)] + replaced + text[table.end(1):])
    print(f'frozen except: {len(names)} removed cells and {len(args.extra)} other names written into {args.config}')


if __name__ == '__main__':
    main()
