#!/usr/bin/env python3
"""SPEF without the nets that an ECO touched."""
# The ECO times the nets it left alone with sign-off's extraction of the
# base and estimates the rest, so the touched nets leave the base's SPEF.
import argparse
import sys


def plain(name):
    return name.replace('\\', '')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--spef', required=True)
    parser.add_argument('--exclude', action='append', required=True, help='file of net names, one a line')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    excluded = set()
    for path in args.exclude:
        excluded.update(plain(line.strip()) for line in open(path) if line.strip())

    names = {}
    kept = dropped = 0
    in_map = False
    skipping = False
    with open(args.spef) as spef, open(args.out, 'w') as out:
        for line in spef:
            if line.startswith('*NAME_MAP'):
                in_map = True
            elif in_map and line.startswith('*') and not line.startswith('*NAME_MAP'):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = plain(words[1])
                else:
                    in_map = False
            if line.startswith('*D_NET'):
                in_map = False
                net = line.split()[1]
                skipping = plain(names.get(net, net)) in excluded
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith('*END'):
                skipping = False
    if kept == 0:
        sys.exit(f'spef filter: no net kept from {args.spef}')
    print(f'spef filter: {kept} nets kept, {dropped} touched nets left out of {args.spef}')


if __name__ == '__main__':
    main()
