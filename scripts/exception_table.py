#!/usr/bin/env python3
"""Exception coverage of every mode"""

import argparse
import re
import sys
from pathlib import Path

PATH_EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups")


def read_rows(path):
    with open(path) as report:
        lines = [line.rstrip("\n").split("\t") for line in report]
    if not lines or lines[0][:4] != ["mode", "command", "site", "endpoints"]:
        sys.exit(f"exceptions: FAIL, {path} is no coverage report")
    return lines[1:]


def sdc_line(site):
    """The SDC line that a site names, or the site itself."""
    file, _, number = site.rpartition(":")
    try:
        return Path(file).read_text().split("\n")[int(number) - 1].strip()
    except (OSError, ValueError, IndexError):
        return site


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="one coverage report of scripts/exception_cover.tcl for each mode")
    arguments = parser.parse_args()

    rows = [row for path in arguments.reports for row in read_rows(path)]
    if not any(row[0] == "func" and row[1] == "timed" for row in rows):
        sys.exit("exceptions: FAIL, no report of func with its timed endpoints")

    # Print each exception with the endpoints it covers
    print(f"{'mode':6} {'site':32} {'endpoints':>9}  {'command':60}  kinds")
    excepted, timed, failures = 0, 0, []
    for mode, command, site, count, kinds in rows:
        if command == "timed":
            timed += int(count)
            continue
        line = sdc_line(site) if site != "-" else command
        print(f"{mode:6} {site:32} {count:>9}  {line[:60]:60}  {kinds}")
        if command in PATH_EXCEPTIONS:
            excepted += int(count)
            if mode == "func" and re.search(r"\bclk data\b", kinds):
                failures.append(f"{command} at {site} covers clk data paths in func: {kinds}")

    print()
    print(f"exceptions: {excepted} excepted endpoints of {timed} timed, summed over the modes")
    for failure in failures:
        print(f"exceptions: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print("exceptions: PASS, no exception of func covers a data path of clk")


if __name__ == "__main__":
    main()
