#!/usr/bin/env python3
"""Flow slack against sign-off slack"""

import argparse
import collections
import io
import re
import statistics
import sys

ENDPOINT_LINE = re.compile(r"^(\S+)(?: \(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)")
CLASSES = ["into macros", "from macros", "register to register", "ports", "scan"]


def read_report(path):
    """Worst slack in ps of each endpoint of a report_checks -format end report."""
    slacks = {}
    with open(path) as report:
        for line in report:
            match = ENDPOINT_LINE.match(line)
            if match:
                pin, slack = match.group(1), float(match.group(4))
                slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        sys.exit(f"correlation: FAIL, no endpoint in {path}")
    return slacks


def read_signoff(path, side):
    """Sign-off's worst slack in ps and startpoint of each endpoint, and the macro instances."""
    slacks, starts, macros = {}, {}, set()
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "macro_pin":
                macros.add(fields[1].rpartition("/")[0])
            elif fields[0] == "slack" and fields[1] == side:
                pin, slack, start = fields[5], float(fields[4]) * 1000.0, fields[6]
                if pin not in slacks or slack < slacks[pin]:
                    slacks[pin], starts[pin] = slack, start
    if not slacks:
        sys.exit(f"correlation: FAIL, no {side} slack in {path}")
    return slacks, starts, macros


def classify(end, start, macros):
    """The class of an endpoint's worst path, scan first."""
    instance = end.rpartition("/")[0]
    if re.search(r"/(SI|SE)$", end) or re.match(r"scan_", end) or re.match(r"scan_", start):
        return "scan"
    if instance in macros:
        return "into macros"
    if start.rpartition("/")[0] in macros:
        return "from macros"
    if "/" not in end or "/" not in start:
        return "ports"
    return "register to register"


def table(title, rows, out):
    headers = ["endpoint", "class", "flow", "estimate", "sign-off", "flow - sign-off"]
    widths = [max(len(headers[0]), *(len(row[0]) for row in rows)), 20, 8, 8, 8, 15]
    print(title, file=out)
    print("  ".join(header.ljust(width) if at < 2 else header.rjust(width)
                    for at, (header, width) in enumerate(zip(headers, widths))), file=out)
    print("  ".join("-" * width for width in widths), file=out)
    for row in rows:
        cells = [row[0], row[1]] + [f"{value:.1f}" if value is not None else "-" for value in row[2:]]
        print("  ".join(cell.ljust(width) if at < 2 else cell.rjust(width)
                        for at, (cell, width) in enumerate(zip(cells, widths))), file=out)
    print(file=out)


def compare(side, flow, estimate, signoff, starts, macros, launched, count, near, margins, out):
    name = "Setup at SS" if side == "max" else "Hold at FF"
    common = sorted(set(flow) & set(signoff), key=lambda pin: (signoff[pin], pin))
    print(f"correlation: {name}, {len(common)} endpoints in both, {len(set(signoff) - set(flow))} in sign-off alone, "
          f"{len(set(flow) - set(signoff))} in the flow alone")
    rows = [(pin, classify(pin, starts[pin], macros), flow[pin], estimate.get(pin), signoff[pin], flow[pin] - signoff[pin])
            for pin in common[:count]]
    table(f"{name}, worst {count} endpoints at sign-off (ps, flow with its extraction, estimate as the ECO saw it)", rows, out)

    # Sum up the difference by class, over all endpoints and the near-critical ones
    # An endpoint falls in the class of its worst path at sign-off. The
    # macros' own class takes the worst path that a macro launches to each
    # endpoint, because that is seldom an endpoint's worst.
    margin, eco_margin = margins
    print(f"{name} by class: flow - sign-off in ps (positive means the flow is optimistic), near-critical means "
          f"sign-off slack under {near:.0f} ps, margins {margin:g} ps (flow settings) and {eco_margin:g} ps (ECO)", file=out)
    print(f"{'class':22}{'endpoints':>10}{'median':>8}{'max':>8}{'near':>6}{'near max':>10}"
          f"{'over flow margin':>18}{'over ECO margin':>17}{'flow worst':>12}{'sign-off worst':>16}", file=out)
    groups = collections.defaultdict(list)
    for pin in common:
        groups[classify(pin, starts[pin], macros)].append((flow[pin], signoff[pin]))
    flow_launched, signoff_launched = launched
    groups["from macros"] = [(flow_launched[pin], signoff_launched[pin]) for pin in sorted(set(flow_launched) & set(signoff_launched))]
    verdicts = []
    for label in CLASSES:
        pairs = groups.get(label, [])
        if not pairs:
            print(f"{label:22}{0:>10}", file=out)
            continue
        differences = [flow_slack - signoff_slack for flow_slack, signoff_slack in pairs]
        close = [flow_slack - signoff_slack for flow_slack, signoff_slack in pairs if signoff_slack < near]
        over = sum(difference > margin for difference in close)
        over_eco = sum(difference > eco_margin for difference in close)
        print(f"{label:22}{len(pairs):>10}{statistics.median(differences):>8.1f}{max(differences):>8.1f}{len(close):>6}"
              f"{(max(close) if close else 0):>10.1f}{over:>18}{over_eco:>17}"
              f"{min(pair[0] for pair in pairs):>12.1f}{min(pair[1] for pair in pairs):>16.1f}", file=out)
        if over:
            verdicts.append(f"{name}: the flow is optimistic by more than its {margin:g} ps margin on {over} near-critical "
                            f"endpoints of class '{label}' (up to {max(close):.1f} ps)")
        if over_eco:
            verdicts.append(f"{name}: the flow is optimistic by more than the ECO's {eco_margin:g} ps margin on {over_eco} "
                            f"near-critical endpoints of class '{label}' (up to {max(close):.1f} ps)")
    print(file=out)
    return verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-setup", required=True, help="flow's setup endpoints at the slow corner")
    parser.add_argument("--flow-hold", required=True, help="flow's hold endpoints at the fast corner")
    parser.add_argument("--estimate-setup", help="setup endpoints with the placement estimate")
    parser.add_argument("--estimate-hold", help="hold endpoints with the placement estimate")
    parser.add_argument("--signoff-setup", required=True, help="sign-off's facts of func at SS (sta.tsv)")
    parser.add_argument("--signoff-hold", required=True, help="sign-off's facts of func at FF (sta.tsv)")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--flow-setup-macros", required=True, help="flow's setup endpoints of paths from the macros")
    parser.add_argument("--flow-hold-macros", required=True, help="flow's hold endpoints of paths from the macros")
    parser.add_argument("--signoff-setup-macros", required=True, help="setup endpoints of paths from the macros, SS")
    parser.add_argument("--signoff-hold-macros", required=True, help="hold endpoints of paths from the macros, FF")
    parser.add_argument("--config", required=True, help="flow settings with SETUP_SLACK_MARGIN and HOLD_SLACK_MARGIN")
    parser.add_argument("--eco", required=True, help="the ECO step's script, with its repair_timing margins")
    parser.add_argument("--out", help="file for the tables, beside standard output")
    arguments = parser.parse_args()

    settings = dict(re.findall(r"^export (\w+_SLACK_MARGIN) = (\S+)", open(arguments.config).read(), re.M))
    if set(settings) != {"SETUP_SLACK_MARGIN", "HOLD_SLACK_MARGIN"}:
        sys.exit(f"correlation: FAIL, {arguments.config} gives no SETUP_SLACK_MARGIN or HOLD_SLACK_MARGIN")
    repair = re.search(r"^\s*repair_timing\b.*", open(arguments.eco).read(), re.M)
    eco = dict(re.findall(r"-(setup|hold)_margin (\S+)", repair.group(0) if repair else ""))
    if set(eco) != {"setup", "hold"}:
        sys.exit(f"correlation: FAIL, {arguments.eco} has no repair_timing with both margins")

    # Take a margin that the ECO reads from the flow's settings from there
    for key, value in eco.items():
        setting = re.fullmatch(r"\$::env\((\w+)\)", value)
        if setting:
            if setting.group(1) not in settings:
                sys.exit(f"correlation: FAIL, the ECO's {key} margin names {setting.group(1)}, which the settings lack")
            eco[key] = settings[setting.group(1)]
    text, verdicts = io.StringIO(), []
    for side, flow_path, estimate_path, signoff_path, flow_macros, signoff_macros, near, margins in (
            ("max", arguments.flow_setup, arguments.estimate_setup, arguments.signoff_setup, arguments.flow_setup_macros,
             arguments.signoff_setup_macros, 100.0, (float(settings["SETUP_SLACK_MARGIN"]), float(eco["setup"]))),
            ("min", arguments.flow_hold, arguments.estimate_hold, arguments.signoff_hold, arguments.flow_hold_macros,
             arguments.signoff_hold_macros, 30.0, (float(settings["HOLD_SLACK_MARGIN"]), float(eco["hold"])))):
        flow = read_report(flow_path)
        estimate = read_report(estimate_path) if estimate_path else {}
        signoff, starts, macros = read_signoff(signoff_path, side)
        launched = (read_report(flow_macros), read_report(signoff_macros))
        verdicts += compare(side, flow, estimate, signoff, starts, macros, launched, arguments.count, near, margins, text)
    for verdict in verdicts or ["the flow is optimistic by more than its margins on no near-critical class"]:
        print(f"correlation: {verdict}", file=text)
    print(text.getvalue(), end="")
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(text.getvalue())


if __name__ == "__main__":
    main()
