#!/usr/bin/env python3
# Netlist digest check

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Holds synthesized netlists to recorded SHA-256 digests.")
    parser.add_argument("--digests", required=True, help="file of 'DIGEST  PATH' lines, paths under --build")
    parser.add_argument("--build", required=True, help="build folder that holds the netlists")
    args = parser.parse_args()

    # Read the recorded digests
    recorded = []
    for line in open(args.digests):
        if line.strip() and not line.startswith("#"):
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                print("netlist digests: FAIL, cannot read the line '%s' of %s" % (line.strip(), args.digests))
                return 1
            recorded.append(fields)
    if not recorded:
        print("netlist digests: FAIL, no digest in %s" % args.digests)
        return 1

    # Hash each netlist and compare
    failed = 0
    for digest, path in recorded:
        full = os.path.join(args.build, path)
        if not os.path.isfile(full):
            print("FAIL  %s is missing" % path)
            failed += 1
            continue
        with open(full, "rb") as netlist:
            found = hashlib.sha256(netlist.read()).hexdigest()
        same = found == digest
        print("%s  %s %s" % ("PASS" if same else "FAIL", path, "equals the record" if same else "differs: %s" % found))
        failed += not same
    print("netlist digests: %s, %d of %d equal" % ("PASS" if not failed else "FAIL", len(recorded) - failed, len(recorded)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
