#!/usr/bin/env python3
# Power by unit and class from sign-off

import argparse
import glob
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
MACRO = re.compile(r"^fakeram")
CLOCK_PORTS = ("clk", "ring_clk")
PORT = "<port>"
TOLERANCE = 0.005

# Units by instance path, the longest prefix wins
UNITS = [
    ("u_cam_l.u_front.u_ingress", "cam_l front: ingress"),
    ("u_cam_l.u_front.u_warp", "cam_l front: warp"),
    ("u_cam_l.u_front", "cam_l front: other"),
    ("u_cam_l.u_gather.u_color", "cam_l gather: color window"),
    ("u_cam_l.u_gather.u_disp", "cam_l gather: disparity window"),
    ("u_cam_l.u_gather.lane[0]", "cam_l gather: lane 0"),
    ("u_cam_l.u_gather.lane[1]", "cam_l gather: lane 1"),
    ("u_cam_l.u_gather", "cam_l gather: gain and gate"),
    ("u_cam_l", "cam_l other"),
    ("u_cam_r.u_front.u_ingress", "cam_r front: ingress"),
    ("u_cam_r.u_front.u_warp", "cam_r front: warp"),
    ("u_cam_r.u_front", "cam_r front: other"),
    ("u_cam_r.u_gather.u_color", "cam_r gather: color window"),
    ("u_cam_r.u_gather.u_disp", "cam_r gather: disparity window"),
    ("u_cam_r.u_gather.lane[0]", "cam_r gather: lane 0"),
    ("u_cam_r.u_gather.lane[1]", "cam_r gather: lane 1"),
    ("u_cam_r.u_gather", "cam_r gather: gain and gate"),
    ("u_cam_r", "cam_r other"),
    ("u_merge", "merge"),
    ("u_history.u_stream", "history: stream"),
    ("u_history.u_requester", "history: requester"),
    ("u_history.g_lane[0]", "history: lane 0"),
    ("u_history.g_lane[1]", "history: lane 1"),
    ("u_history.u_window", "history: window"),
    ("u_history.u_output", "history: output"),
    ("u_history", "history: other"),
    ("u_sequencer", "sequencer"),
    ("u_ring", "ring"),
    ("u_rst_sync", "reset synchronizers"),
    ("u_ring_rst_sync", "reset synchronizers"),
    ("u_color_", "macros"),
    ("u_disp_", "macros"),
    ("u_hist_", "macros"),
]
UNIT_ORDER = [label for _, label in UNITS if label != "macros"]
UNIT_ORDER = sorted(set(UNIT_ORDER), key=UNIT_ORDER.index) + ["macros", "clock tree", "top level"]


# Cells without a unit name, by how they came in
ADDED = [
    (re.compile(r"^clk(buf|load|net)"), "clock tree buffers"),
    (re.compile(r"^hold"), "hold buffers"),
    (re.compile(r"^(rebuffer|load_slew|split|wire|max_length)"), "repair buffers"),
    (re.compile(r"^remap"), "remapped logic"),
    (re.compile(r"^(input|output)\d"), "port buffers"),
    (re.compile(r"^scan_"), "scan buffers"),
    (re.compile(r"^_\d+_$"), "synthesized logic"),
]


def added_kind(name):
    if unit_of(name):
        return "clones" if re.search(r"_clone\d+$", name) else None
    for pattern, kind in ADDED:
        if pattern.match(name):
            return kind
    return "other"


class Failure(Exception):
    pass


def check_file(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


def unit_of(name):
    best = None
    for prefix, label in UNITS:
        if name == prefix or name.startswith(prefix + ".") or (prefix.endswith("_") and name.startswith(prefix)):
            if best is None or len(prefix) > len(best[0]):
                best = (prefix, label)
    return best[1] if best else None


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# LEF pin directions
def read_directions(platform):
    paths = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths += sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef")))
    if not paths:
        raise Failure(f"no LEF files under {platform}/lef")
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        text = open(check_file(path)).read()
        text = re.sub(r"//[^\n]*", "", text)
        self.masters = {}
        self.pins = {}
        self.ports = {}
        alias = {}
        body_start = text.find(";")
        if not re.search(r"^\s*module\s", text[:body_start], re.M):
            raise Failure(f"{path}: no module header")
        offset = body_start + 1
        ended = False
        for statement in text[body_start + 1:].split(";"):
            start = offset
            offset += len(statement) + 1
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*$", statement.strip())
                if not declaration:
                    raise Failure(f"{path}:{text.count(chr(10), 0, start) + 2}: unparsed port declaration")
                kind, high, low, name = declaration.groups()
                name = plain(name)
                if high is None:
                    self.ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                continue
            if words[0] == "wire":
                continue
            if words[0] == "endmodule":
                ended = True
                continue
            if words[0] == "assign":
                assign = re.match(r"\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]]+)\s*$", statement)
                if not assign:
                    raise Failure(f"{path}:{text.count(chr(10), 0, start) + 2}: unparsed assign")
                alias[plain(assign.group(1))] = plain(assign.group(2))
                continue
            instance = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                raise Failure(f"{path}:{text.count(chr(10), 0, start) + 2}: unparsed statement '{statement.strip()[:60]}'")
            master, name, body = instance.group(1), plain(instance.group(2)), instance.group(3)
            if master not in directions:
                raise Failure(f"{path}: cell {name} is a {master}, which no LEF file describes")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
                if not net:
                    continue
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    pins[pin] = plain(net)
            self.masters[name] = master
            self.pins[name] = pins

        if not ended:
            raise Failure(f"{path}: ends before endmodule")

        # Connect drivers and loads, port bits through their assigns
        self.driver = {}
        self.loads = defaultdict(list)
        for name, pins in self.pins.items():
            table = directions[self.masters[name]]
            for pin, net in pins.items():
                direction = table.get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    raise Failure(f"{path}: pin {pin} of {name} ({self.masters[name]}) has no LEF direction")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, kind in self.ports.items():
            net = alias.get(port, port)
            if kind == "input":
                self.driver[net] = (PORT, port)
            else:
                self.loads[net].append((PORT, port))
        undriven = [net for net in self.loads if net not in self.driver]
        if undriven:
            raise Failure(f"{path}: {len(undriven)} nets have loads and no driver, first {undriven[0]}")

    def output_nets(self, name):
        return [net for pin, net in self.pins[name].items() if self.driver.get(net) == (name, pin)]

    def input_nets(self, name):
        return [net for pin, net in self.pins[name].items() if self.driver.get(net) != (name, pin)]


# Clock tree from the clock ports to register, gate and macro pins
def trace_clocks(netlist):
    net_source = {}
    tree_cells = set()
    sinks = {}
    for port in CLOCK_PORTS:
        if (PORT, port) not in netlist.driver.values():
            raise Failure(f"clock port {port} is not in the netlist")
        queue = [(port, port, None)]
        while queue:
            net, root, gate = queue.pop()
            if net in net_source:
                continue
            net_source[net] = (root, gate)
            for load, pin in netlist.loads.get(net, []):
                if load == PORT:
                    continue
                master = netlist.masters[load]
                if CLOCK_GATE.match(master) and pin == "CLK":
                    tree_cells.add(load)
                    for output in netlist.output_nets(load):
                        queue.append((output, root, load))
                elif BUFFER.match(master) or INVERTER.match(master):
                    tree_cells.add(load)
                    for output in netlist.output_nets(load):
                        queue.append((output, root, gate))
                else:
                    sinks[(load, pin)] = (root, gate)
    return net_source, tree_cells, sinks


# Units of every cell: a cell without a unit name takes the mean of its loads,
# or of its drivers where its loads are only macros and ports
def attribute(netlist):
    fixed = {}
    for name, master in netlist.masters.items():
        unit = unit_of(name)
        if unit:
            fixed[name] = "macros" if MACRO.match(master) else unit
    load_cells = {}
    for name in netlist.masters:
        if name in fixed:
            continue
        cells = []
        for net in netlist.output_nets(name):
            cells.extend(load for load, _ in netlist.loads.get(net, []))
        load_cells[name] = cells

    forward = {}
    visiting = set()
    for start in load_cells:
        if start in forward:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in forward:
                continue
            if not expanded:
                if name in visiting:
                    continue
                visiting.add(name)
                stack.append((name, True))
                stack.extend((load, False) for load in load_cells[name] if load in load_cells and load not in forward)
                continue
            weights = defaultdict(float)
            count = 0
            for load in load_cells[name]:
                if load == PORT or fixed.get(load) == "macros":
                    continue
                vector = {fixed[load]: 1.0} if load in fixed else forward.get(load)
                if vector:
                    for unit, weight in vector.items():
                        weights[unit] += weight
                    count += 1
            forward[name] = {unit: weight / count for unit, weight in weights.items()} if count else {}

    # Fall back to the drivers, then to the top level
    result = {}
    for name in netlist.masters:
        if name in fixed:
            result[name] = {fixed[name]: 1.0}
    pending = [name for name in load_cells if not forward[name]]
    for name in load_cells:
        if forward[name]:
            result[name] = forward[name]
    for _ in range(8):
        left = []
        for name in pending:
            weights = defaultdict(float)
            count = 0
            for net in netlist.input_nets(name):
                source = netlist.driver.get(net, (PORT, None))[0]
                if source == PORT or source not in result or result[source].get("macros"):
                    continue
                for unit, weight in result[source].items():
                    weights[unit] += weight
                count += 1
            if count:
                result[name] = {unit: weight / count for unit, weight in weights.items()}
            else:
                left.append(name)
        if len(left) == len(pending):
            break
        pending = left
    for name in pending:
        result[name] = {"top level": 1.0}
    return result


def read_instances(path):
    table = {}
    with open(check_file(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: {len(fields)} fields, not 6")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: a power figure does not parse")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise Failure(f"{path}:{number}: total is not the sum of its parts")
            table[fields[0]] = (fields[1], internal, switching, leakage)
    if not table:
        raise Failure(f"{path}: no instances")
    return table


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


# Pin activity as sign-off set it (toggles per second, duty)
def read_activity(path):
    activity = {}
    with open(check_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line)
            if not match:
                raise Failure(f"{path}:{number}: unparsed line '{line[:60]}'")
            try:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise Failure(f"{path}:{number}: an activity figure does not parse")
        else:
            raise Failure(f"{path}: ends before the block that applies the activity")
    return activity


def read_report(path):
    try:
        figures = json.load(open(check_file(path)))["figures"]
        return {key: float(figures[key]) for key in ("power_mw", "workload_ns")}
    except (KeyError, ValueError, TypeError) as error:
        raise Failure(f"{path}: no usable figure {error}")


# Flat clock-pin energy of each macro in its Liberty file
def read_clock_energy(folder, masters):
    energy = {}
    for path in sorted(glob.glob(os.path.join(folder, "power", "macro*.lib"))):
        text = open(path).read()
        cell = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", text)
        unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        voltage = re.search(r'voltage_unit\s*:\s*"1V"', text)
        pin = re.search(r"\bpin\s*\(\s*clk\s*\)\s*\{.*?internal_power\s*\(\s*\)\s*\{(.*?)\n\s{8}\}", text, re.S)
        if not (cell and unit and voltage and pin) or unit.group(2) != "pf":
            raise Failure(f"{path}: no clock-pin energy in units of pF and V")
        values = [float(value) for group in re.findall(r'values\s*\(\s*"([^"]*)"', pin.group(1)) for value in group.split(",")]
        if not values or max(values) != min(values):
            raise Failure(f"{path}: clock-pin energy is not one flat value")
        energy[cell.group(1)] = values[0] * float(unit.group(1)) * 1e-12
    missing = set(masters) - set(energy)
    if missing:
        raise Failure(f"no Liberty file for {', '.join(sorted(missing))} in {folder}/power")
    return energy


# Macro power estimates and the period of clk
def read_limits(path):
    try:
        limits = tomllib.load(open(check_file(path), "rb"))
        estimates = {master: float(value) for master, value in limits["power"]["macro_mw"].items()}
        periods = [clock["period_ns"] for clock in limits["timing"]["clock"] if clock["name"] == "clk" and "func" in clock["modes"]]
    except (KeyError, TypeError, ValueError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"{path}: no macro power estimates or clk period ({error})")
    if len(periods) != 1:
        raise Failure(f"{path}: {len(periods)} functional periods of clk")
    return estimates, float(periods[0])


# Power lines of one sign-off folder, in W
def breakdown(folder, netlist, units, tree_cells, clock_sinks, estimates):
    instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
    report = read_report(os.path.join(folder, "report.json"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    macros = {name: master for name, master in netlist.masters.items() if MACRO.match(master)}
    energy = read_clock_energy(folder, set(macros.values()))

    missing = [name for name, row in instances.items() if name not in netlist.masters and sum(row[1:]) > 0]
    if missing:
        raise Failure(f"{folder}: {len(missing)} powered instances are not in the netlist, first {missing[0]}")
    absent = [name for name in netlist.masters if name not in instances]
    if absent:
        raise Failure(f"{folder}: {len(absent)} netlist cells have no power line, first {absent[0]}")

    by_unit = defaultdict(float)
    tree_by_unit = defaultdict(float)
    by_class = defaultdict(float)
    by_kind = defaultdict(lambda: [0, 0.0])
    for name, (master, internal, switching, leakage) in instances.items():
        if name not in netlist.masters:
            continue
        dynamic = internal + switching
        kind = added_kind(name)
        if kind:
            by_kind[kind][0] += 1
            by_kind[kind][1] += dynamic + leakage
        if name in macros:
            clock_pins = [pin for (cell, pin) in clock_sinks if cell == name]
            if len(clock_pins) != 1:
                raise Failure(f"macro {name} has {len(clock_pins)} clock pins on the clock tree")
            key = f"{name}.{clock_pins[0]}"
            if key not in activity:
                raise Failure(f"{folder}: no activity for {key}")
            edge = energy[master] * activity[key][0]
            if edge > internal * 1.001:
                raise Failure(f"{name}: clock-pin power {edge:.3e} W exceeds the internal power {internal:.3e} W")
            by_class["macro clock edges"] += edge
            by_class["macro other dynamic"] += dynamic - edge
            by_class["macro leakage"] += leakage
            by_unit["macros"] += dynamic + leakage
            continue
        if name in tree_cells and not CLOCK_GATE.match(master):
            for unit, weight in units[name].items():
                tree_by_unit[unit] += weight * (dynamic + leakage)
            by_unit["clock tree"] += dynamic + leakage
        else:
            for unit, weight in units[name].items():
                by_unit[unit] += weight * (dynamic + leakage)
        if name in tree_cells:
            by_class["clock network"] += dynamic
        elif REGISTER.match(master):
            by_class["registers"] += dynamic
        else:
            by_class["combinational"] += dynamic
        by_class["cell leakage"] += leakage

    estimate = sum(estimates.get(master, 0.0) for master in macros.values()) * 1e-3
    for master in set(macros.values()):
        if master not in estimates:
            raise Failure(f"no power estimate for {master}")
    by_class["macro estimate"] = estimate
    by_unit["macros"] += estimate
    return {"unit": by_unit, "tree": tree_by_unit, "class": by_class, "kind": by_kind, "report": report}


def rest_of_row(window, row, window_ns, row_ns):
    return {key: (row.get(key, 0.0) * row_ns - window.get(key, 0.0) * window_ns) / (row_ns - window_ns)
            for key in set(window) | set(row)}


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows if row != "---") for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), "", rule]
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        if row == "---":
            lines.append("  ".join("-" * width for width in widths))
            continue
        cells = [str(cell).rjust(width) if index and re.fullmatch(r"[-+\d.,%]+", str(cell)) else str(cell).ljust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines += [rule, ""]
    return lines


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Power of sign-off's gather window and row by unit and class.")
    parser.add_argument("--window", required=True, help="sign-off folder of the gather window")
    parser.add_argument("--row", required=True, help="sign-off folder of the row period")
    parser.add_argument("--netlist", required=True, help="final netlist of the same layout")
    parser.add_argument("--window-cycles", type=int, default=2071)
    parser.add_argument("--row-cycles", type=int, default=5120)
    parser.add_argument("--limits", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "vse_2lane.limits.toml"),
                        help="limits file with the macro power estimates")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", help="output file instead of stdout")
    args = parser.parse_args()

    try:
        print(f"power breakdown: reading {args.netlist}", file=sys.stderr)
        netlist = Netlist(args.netlist, read_directions(args.platform))
        print(f"power breakdown: {len(netlist.masters)} cells, tracing the clock tree", file=sys.stderr)
        _, tree_cells, clock_sinks = trace_clocks(netlist)
        units = attribute(netlist)
        estimates, period = read_limits(args.limits)
        results = {}
        for label, folder in (("window", args.window), ("row", args.row)):
            print(f"power breakdown: reading the {label} folder {folder}", file=sys.stderr)
            results[label] = breakdown(folder, netlist, units, tree_cells, clock_sinks, estimates)
    except (Failure, OSError) as error:
        print(f"FAIL power breakdown: {error}")
        return 1

    window, row = results["window"], results["row"]
    window_ns = args.window_cycles * period
    row_ns = args.row_cycles * period
    status = 0
    checks = []
    for label, result, cycles, span in (("window", window, args.window_cycles, window_ns), ("row", row, args.row_cycles, row_ns)):
        if abs(result["report"]["workload_ns"] - span) > 0.5 * period:
            checks.append(f"FAIL {label}: {cycles} cycles are {span:.3f} ns, sign-off counted {result['report']['workload_ns']:.3f} ns")
            status = 1
        total = sum(result["class"].values()) * 1e3
        signed = result["report"]["power_mw"]
        error = (total - signed) / signed
        verdict = "PASS" if abs(error) <= TOLERANCE else "FAIL"
        status |= verdict == "FAIL"
        checks.append(f"{verdict} {label}: classes sum to {total:.3f} mW, report.json power_mw {signed:.3f} mW ({error * 100:+.3f}%)")
        unit_total = sum(result["unit"].values()) * 1e3
        verdict = "PASS" if abs(unit_total - total) <= TOLERANCE * signed else "FAIL"
        status |= verdict == "FAIL"
        checks.append(f"{verdict} {label}: units sum to {unit_total:.3f} mW")
    rest = {key: rest_of_row(window[key], row[key], window_ns, row_ns) for key in ("unit", "tree", "class")}

    lines = [".. Generated by scripts/power_breakdown.py", ""]
    lines += [f"Power at TT: gather window {args.window_cycles} cycles ({window_ns:.3f} ns), row {args.row_cycles} cycles "
              f"({row_ns:.3f} ns), rest of the row {args.row_cycles - args.window_cycles} cycles. The rest is "
              f"(P_row x T_row - P_window x T_window) / (T_row - T_window), line by line.", ""]

    header = ["Unit", "Window mW", "Row mW", "Rest mW", "Window %"]
    window_total = sum(window["unit"].values())
    rows = []
    for unit in UNIT_ORDER + sorted(set(window["unit"]) - set(UNIT_ORDER)):
        if unit in window["unit"] or unit in row["unit"]:
            rows.append([unit, milliwatts(window["unit"].get(unit, 0.0)), milliwatts(row["unit"].get(unit, 0.0)),
                         milliwatts(rest["unit"].get(unit, 0.0)), f"{window['unit'].get(unit, 0.0) / window_total * 100:.1f}"])
    rows.append("---")
    rows.append(["Total", milliwatts(window_total), milliwatts(sum(row["unit"].values())), milliwatts(sum(rest["unit"].values())), "100.0"])
    lines += table("Power by unit", header, rows)

    rows = []
    for unit in UNIT_ORDER:
        if window["tree"].get(unit) or row["tree"].get(unit):
            rows.append([unit, milliwatts(window["tree"].get(unit, 0.0)), milliwatts(row["tree"].get(unit, 0.0)),
                         milliwatts(rest["tree"].get(unit, 0.0))])
    rows.append("---")
    rows.append(["Clock tree", milliwatts(sum(window["tree"].values())), milliwatts(sum(row["tree"].values())), milliwatts(sum(rest["tree"].values()))])
    lines += table("Clock tree by the unit of the clock pins it drives", header[:4], rows)

    classes = [
        ("macro clock edges", "Macros: Liberty clock-pin energy"),
        ("macro other dynamic", "Macros: other Liberty internal and switching"),
        ("macro leakage", "Macros: Liberty leakage"),
        ("macro estimate", "Macros: sign-off estimate"),
        ("clock network", "Clock network (buffers, inverters, gates)"),
        ("registers", "Registers, dynamic"),
        ("combinational", "Combinational logic, dynamic"),
        ("cell leakage", "Standard-cell leakage"),
    ]
    rows = [[label, milliwatts(window["class"].get(key, 0.0)), milliwatts(row["class"].get(key, 0.0)), milliwatts(rest["class"].get(key, 0.0))]
            for key, label in classes]
    rows.append("---")
    rows.append(["Total", milliwatts(sum(window["class"].values())), milliwatts(sum(row["class"].values())), milliwatts(sum(rest["class"].values()))])
    rows.append(["report.json power_mw", f"{window['report']['power_mw']:.3f}", f"{row['report']['power_mw']:.3f}",
                 milliwatts(rest_of_row({"p": window["report"]["power_mw"] * 1e-3}, {"p": row["report"]["power_mw"] * 1e-3}, window_ns, row_ns)["p"])])
    lines += table("Power by class", ["Class"] + header[1:4], rows)

    rows = []
    for kind in [label for _, label in ADDED] + ["clones", "other"]:
        if kind in window["kind"]:
            count, power = window["kind"][kind]
            rows.append([kind, count, milliwatts(power), milliwatts(row["kind"][kind][1])])
    lines += table("Cells without a unit name", ["Kind", "Cells", "Window mW", "Row mW"], rows)

    # Register clock pins behind a gate
    counts = defaultdict(lambda: [0, 0, 0])
    for (cell, pin), (root, gate) in clock_sinks.items():
        if not REGISTER.match(netlist.masters[cell]):
            continue
        unit = unit_of(cell) or "top level"
        if root == "ring_clk":
            counts[unit][2] += 1
        else:
            counts[unit][0] += 1
            counts[unit][1] += gate is not None
    rows = []
    for unit in UNIT_ORDER:
        if unit in counts:
            on_clk, gated, on_ring = counts[unit]
            share = f"{gated / on_clk * 100:.1f}" if on_clk else "-"
            rows.append([unit, on_clk, gated, share, on_ring])
    totals = [sum(value[index] for value in counts.values()) for index in range(3)]
    rows.append("---")
    rows.append(["Total", totals[0], totals[1], f"{totals[1] / totals[0] * 100:.1f}", totals[2]])
    lines += table("Register clock pins behind a clock gate", ["Unit", "On clk", "Gated", "Gated %", "On ring_clk"], rows)

    lines += ["Checks", "------", "", "::", ""] + ["   " + check for check in checks] + [""]
    output = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(output)
    else:
        print(output)
    for check in checks:
        print(check, file=sys.stderr)
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL power breakdown: crashed with {type(error).__name__}: {error}")
        raise
