#!/usr/bin/env python3
# Timing model read-back

import argparse
import re
import sys

CLOCKS = {"clk": None, "ring_clk": 10000.0}
SETUP_UNCERTAINTY = 28.0

# Port groups: pattern, direction, clocks, budget outside the block in ps
# (None where the ports have no budget in func) and whether hold is needed
PORT_GROUPS = [
    ("camera inputs", r"cam_[lr]_(valid|sof|sol|rgb|conf|disp)(\[\d+\])?", "input", ("clk",), 470.0, True),
    ("history inputs", r"hist_(valid|sol|eye|row|data|req_ready)(\[\d+\])?", "input", ("clk",), 380.0, True),
    ("history requests", r"hist_req_(valid|eye|row)(\[\d+\])?", "output", ("clk",), 380.0, False),
    ("eye outputs", r"eye_(valid|right|sol|sof|row|data)(\[\d+\])?", "output", ("clk",), 425.0, False),
    ("ring inputs", r"ring_in_(valid|data)(\[\d+\])?", "input", ("ring_clk",), 4000.0, True),
    ("ring outputs", r"ring_out_(valid|data)(\[\d+\])?", "output", ("ring_clk",), 4000.0, False),
    ("compute reset", r"rst_n", "input", ("clk",), None, False),
    ("ring reset", r"ring_rst_n", "input", ("ring_clk",), None, False),
    ("scan enable", r"scan_en", "input", ("clk", "ring_clk"), None, False),
    ("scan inputs", r"scan_in\[([0-9]|1[0-4])\]", "input", ("clk",), None, False),
    ("scan input 15", r"scan_in\[15\]", "input", ("ring_clk",), None, False),
    ("scan outputs", r"scan_out\[([0-9]|1[0-4])\]", "output", ("clk",), None, False),
    ("scan output 15", r"scan_out\[15\]", "output", ("ring_clk",), None, False),
]

EXEMPTIONS = [
    "rst_n and ring_rst_n have no hold arc: they assert asynchronously, their release is "
    "retimed by a two-flop synchronizer and the constraints cut their hold",
    "scan_en and scan_in have no hold arc: in func they are static, and their hold is timed "
    "in the shift mode, which this model does not describe",
    "the resets and scan ports have no port budget in func, where set_max_delay bounds them, "
    "so their arcs are listed but not compared",
]

# The clock report of run 10 gave 151.1 to 294.6 ps over SS and FF, as late
# arrivals with the 5% derate and the clock port's driving cell. The model's
# insertion has neither, so the range reaches lower. The clock-gated
# derivative's models of run 51 gave 185.7 to 369.8 ps at SS and 119.8 to
# 239.6 ps at FF, since its macros hang near the root of the tree and its
# gated groups a gate and a local tree below their branch. Release 1.5's
# one-lane models at FF (run 56) start at 98.8 ps (vse) and 88.9 ps
# (vse_1150), with their macros tapped near the root as well. Release 1.6's
# derivative (run 72) starts at 78.6 ps at FF, so the range reaches from 70
# to 400 ps.
INSERTION_RANGE = (70.0, 400.0)

HELP = """\
Read the block's timing models as the top-level integrator would, and fail
unless every signal port of the LEF and netlist has its arcs, clk carries
its insertion delay, and the port arcs fit the port budgets.

Each budget counts from the mean clock arrival at the registers, so the
block may use the period less the outside's budget and the 28 ps of setup
uncertainty: an input's setup arc plus the insertion, or an output's
clock-to-output arc less the insertion, must fit in that share (445 ps for
the cameras, 535 ps for the history ports, 490 ps for the eye outputs and
5,972 ps for the ring). The model gives the insertion as a range, so inputs
count from its late end and outputs from its early end.
"""


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokenize(text):
    text = text.replace("\\\r\n", " ").replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if not token.startswith("/*"):
            yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(text):
    tokens = list(tokenize(text))
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end of the file"
            raise LibertyError("expected '%s', found '%s' (token %d)" % (token, found, position))
        position += 1

    def statement(parent):
        nonlocal position
        word = tokens[position]
        position += 1
        if tokens[position] == ":":
            position += 1
            value = []
            while tokens[position] not in (";", "}"):
                value.append(unquote(tokens[position]))
                position += 1
            if tokens[position] == ";":
                position += 1
            parent.attrs[word] = " ".join(value)
            return
        expect("(")
        args = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(unquote(tokens[position]))
            position += 1
        expect(")")
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(word, args)
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.complex.setdefault(word, []).append(args)

    root = Group("root", [])
    try:
        while position < len(tokens):
            statement(root)
    except IndexError:
        raise LibertyError("the file ends inside a group")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError("%d library groups, expected one" % len(libraries))
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


class Table:
    def __init__(self, group, templates, scale):
        template = templates.get(group.name(), {})
        self.variables = []
        self.axes = []
        for index in (1, 2, 3):
            variable = template.get("variable_%d" % index)
            own = group.complex.get("index_%d" % index)
            values = own[0] if own else template.get("index_%d" % index)
            if variable is None:
                break
            if values is None:
                raise LibertyError("table %s has no index_%d" % (group.kind, index))
            self.variables.append(variable)
            self.axes.append(numbers(",".join(values)))
        rows = group.complex.get("values")
        if not rows:
            raise LibertyError("table %s has no values" % group.kind)
        self.values = [[value * scale for value in numbers(row)] for row in rows[0]]
        if not self.variables and (len(self.values) != 1 or len(self.values[0]) != 1):
            raise LibertyError("table %s has no template and more than one value" % group.kind)

    def at(self, point):
        if not self.variables:
            return self.values[0][0]
        missing = [variable for variable in self.variables if variable not in point]
        if missing:
            raise LibertyError("no operating point for the table variable %s" % missing[0])
        if len(self.variables) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return interpolate(self.axes[0], row, point[self.variables[0]])
        if len(self.variables) == 2:
            along = [interpolate(self.axes[1], row, point[self.variables[1]]) for row in self.values]
            return interpolate(self.axes[0], along, point[self.variables[0]])
        raise LibertyError("three-variable tables are not read")


def interpolate(axis, values, x):
    if len(axis) != len(values):
        raise LibertyError("a table has %d values on an axis of %d" % (len(values), len(axis)))
    if len(axis) == 1:
        return values[0]
    segment = 0
    while segment < len(axis) - 2 and x > axis[segment + 1]:
        segment += 1
    x0, x1 = axis[segment], axis[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def unit_scale(text, units, what):
    match = re.fullmatch(r"\s*(\d*\.?\d+)\s*([a-zA-Z]+)\s*", text or "")
    if not match or match.group(2).lower() not in units:
        raise LibertyError("cannot read the %s unit '%s'" % (what, text))
    return float(match.group(1)) * units[match.group(2).lower()]


class Model:
    def __init__(self, path, cell_name):
        library = parse_liberty(open(path).read())
        self.name = library.name()
        self.time = unit_scale(library.attrs.get("time_unit"), {"ps": 1.0, "ns": 1000.0}, "time")
        load_unit = library.complex.get("capacitive_load_unit")
        if not load_unit or len(load_unit[0]) != 2:
            raise LibertyError("no capacitive_load_unit")
        self.load = unit_scale(" ".join(load_unit[0]), {"ff": 1.0, "pf": 1000.0}, "load")
        self.templates = {}
        for group in library.children("lu_table_template"):
            template = dict(group.attrs)
            for index in (1, 2, 3):
                if "index_%d" % index in group.complex:
                    template["index_%d" % index] = group.complex["index_%d" % index][0]
            self.templates[group.name()] = template
        cells = [group for group in library.children("cell") if group.name() == cell_name]
        if len(cells) != 1:
            raise LibertyError("no cell %s" % cell_name)
        self.pins = {}
        for group in cells[0].groups:
            if group.kind == "pin":
                self.add_pin(group.name(), group, [])
            elif group.kind == "bus":
                self.add_bus(group, library)

    def add_pin(self, name, group, inherited):
        pin = self.pins.setdefault(name, {"direction": None, "clock": False, "arcs": []})
        pin["direction"] = group.attrs.get("direction", pin["direction"])
        pin["clock"] = pin["clock"] or group.attrs.get("clock") == "true"
        pin["arcs"] += inherited + group.children("timing")

    def add_bus(self, group, library):
        types = {item.name(): item for item in library.children("type")}
        bus_type = types.get(group.attrs.get("bus_type"))
        if bus_type is None:
            raise LibertyError("bus %s has no type" % group.name())
        first, last = int(bus_type.attrs["bit_from"]), int(bus_type.attrs["bit_to"])
        bits = {}
        for member in group.children("pin"):
            bits[member.name()] = member
        for bit in range(min(first, last), max(first, last) + 1):
            name = "%s[%d]" % (group.name(), bit)
            self.add_pin(name, group, group.children("timing"))
            if name in bits:
                self.add_pin(name, bits[name], [])

    def arcs(self, pin, related, kinds):
        return [arc for arc in self.pins[pin]["arcs"]
                if arc.attrs.get("related_pin") == related and arc.attrs.get("timing_type") in kinds]

    def worst(self, arcs, tables, point, pick=max):
        found = []
        for arc in arcs:
            for group in arc.groups:
                if group.kind in tables:
                    found.append(Table(group, self.templates, self.time).at(point))
        return pick(found) if found else None

    def insertion(self, clock, slew):
        arcs = self.pins[clock]["arcs"]
        point = {"input_net_transition": slew, "related_pin_transition": slew}
        early = self.worst([arc for arc in arcs if arc.attrs.get("timing_type") == "min_clock_tree_path"],
                           ("cell_rise",), point, min)
        late = self.worst([arc for arc in arcs if arc.attrs.get("timing_type") == "max_clock_tree_path"],
                          ("cell_rise",), point, max)
        return early, late


def read_lef_pins(path, macro):
    text = open(path).read()
    body = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(macro), re.escape(macro)), text, re.M | re.S)
    if not body:
        raise LibertyError("%s has no MACRO %s" % (path, macro))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.M | re.S):
        use = re.search(r"\bUSE\s+(\w+)", match.group(2))
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", match.group(2))
        pins[match.group(1)] = direction.group(1).lower() if direction else None
    return pins


def read_verilog_ports(path, module):
    ports = {}
    inside = False
    statement = ""
    with open(path) as lines:
        for line in lines:
            line = line.split("//")[0]
            if not inside:
                if re.match(r"\s*module\s+%s\b" % re.escape(module), line):
                    inside = True
                    statement = line
                continue
            statement += line
            if ";" not in line:
                continue
            for part in statement.split(";")[:-1]:
                words = part.split()
                if not words:
                    continue
                if words[0] in ("input", "output", "inout"):
                    declaration = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\])?(.*)", part, re.S)
                    direction, high, low, names = declaration.groups()
                    for name in (name.strip() for name in names.split(",")):
                        if not name:
                            continue
                        if high is None:
                            ports[name] = direction
                        else:
                            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                                ports["%s[%d]" % (name, bit)] = direction
                elif words[0] not in ("module",) and ports:
                    return ports
            statement = statement.split(";")[-1]
    if not ports:
        raise LibertyError("%s has no port declarations of module %s" % (path, module))
    return ports


def group_of(port):
    for group in PORT_GROUPS:
        if re.fullmatch(group[1], port):
            return group
    return None


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print("%s  %s: %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failed += 1


def check_ports(report, model, lef_pins, verilog_ports):
    signal = {name: pin for name, pin in model.pins.items() if pin["direction"] in ("input", "output", "inout")}
    for label, other in (("LEF", lef_pins), ("netlist", verilog_ports)):
        missing = sorted(set(other) - set(signal))
        extra = sorted(set(signal) - set(other))
        turned = sorted(name for name in set(other) & set(signal) if other[name] != signal[name]["direction"])
        problems = []
        if missing:
            problems.append("%d ports of the %s missing (%s)" % (len(missing), label, ", ".join(missing[:4])))
        if extra:
            problems.append("%d ports not in the %s (%s)" % (len(extra), label, ", ".join(extra[:4])))
        if turned:
            problems.append("%d ports with another direction (%s)" % (len(turned), ", ".join(turned[:4])))
        report.check("%s ports" % model.name, not problems,
                     "; ".join(problems) or "%d signal ports alike in the model and the %s" % (len(signal), label))


def check_arcs(report, model):
    clocks = sorted(name for name, pin in model.pins.items() if pin["clock"])
    report.check("%s clocks" % model.name, clocks == sorted(CLOCKS),
                 "clock pins %s (expected %s)" % (", ".join(clocks) or "none", ", ".join(sorted(CLOCKS))))
    problems = []
    counts = {"full": 0, "setup": 0, "output": 0}
    for port, pin in sorted(model.pins.items()):
        if pin["clock"] or pin["direction"] not in ("input", "output"):
            continue
        group = group_of(port)
        if group is None:
            problems.append("%s belongs to no port group" % port)
            continue
        _, _, direction, clocks_of_port, _, needs_hold = group
        if pin["direction"] != direction:
            problems.append("%s is an %s, expected an %s" % (port, pin["direction"], direction))
            continue
        for clock in clocks_of_port:
            if direction == "output":
                if not model.arcs(port, clock, ("rising_edge", "falling_edge")):
                    problems.append("%s has no clock-to-output arc from %s" % (port, clock))
                continue
            if not model.arcs(port, clock, ("setup_rising", "setup_falling")):
                problems.append("%s has no setup arc to %s" % (port, clock))
            if needs_hold and not model.arcs(port, clock, ("hold_rising", "hold_falling")):
                problems.append("%s has no hold arc to %s" % (port, clock))
        counts["output" if direction == "output" else ("full" if needs_hold else "setup")] += 1
    if problems:
        more = " and %d more" % (len(problems) - 6) if len(problems) > 6 else ""
        detail = "; ".join(problems[:6]) + more
    else:
        detail = "%d inputs with setup and hold, %d with setup only (exempt), %d outputs with clock-to-output" % (
            counts["full"], counts["setup"], counts["output"])
    report.check("%s arcs" % model.name, not problems, detail)


def check_insertion(report, model, slew):
    insertion = {}
    for clock in sorted(CLOCKS):
        if clock not in model.pins:
            report.check("%s %s insertion" % (model.name, clock), False, "no %s pin" % clock)
            continue
        early, late = model.insertion(clock, slew)
        insertion[clock] = (early, late)
        if early is None or late is None:
            report.check("%s %s insertion" % (model.name, clock), False,
                         "no min_clock_tree_path or max_clock_tree_path arc")
            continue
        if clock == "clk":
            low, high = INSERTION_RANGE
            passed = low <= early <= late <= high
            limit = "range %.0f to %.0f ps" % (low, high)
        else:
            passed = 0 < early <= late
            limit = "above 0"
        report.check("%s %s insertion" % (model.name, clock), passed,
                     "%.1f to %.1f ps (%s)" % (early, late, limit))
    return insertion


def budget_rows(model, insertion, slew, load):
    rows = []
    for label, pattern, direction, clocks_of_port, budget, _ in PORT_GROUPS:
        clock = clocks_of_port[0]
        ports = [port for port in model.pins if re.fullmatch(pattern, port) and model.pins[port]["direction"] == direction]
        worst, worst_port = None, None
        for port in ports:
            if direction == "input":
                point = {"related_pin_transition": slew, "constrained_pin_transition": slew}
                value = model.worst(model.arcs(port, clock, ("setup_rising", "setup_falling")),
                                    ("rise_constraint", "fall_constraint"), point)
            else:
                point = {"input_net_transition": slew, "total_output_net_capacitance": load / model.load}
                value = model.worst(model.arcs(port, clock, ("rising_edge", "falling_edge")),
                                    ("cell_rise", "cell_fall"), point)
            if value is not None and (worst is None or value > worst):
                worst, worst_port = value, port
        row = {"group": label, "ports": len(ports), "corner": model.name, "port": worst_port, "arc": worst,
               "budget": budget, "insertion": None, "used": None, "allowed": None, "slack": None}
        if budget is not None and worst is not None and clock in insertion and None not in insertion[clock]:
            early, late = insertion[clock]
            row["insertion"] = late if direction == "input" else early
            row["used"] = worst + late if direction == "input" else worst - early
            row["allowed"] = CLOCKS[clock] - SETUP_UNCERTAINTY - budget
            row["slack"] = row["allowed"] - row["used"]
        rows.append(row)
    return rows


def show(value, digits=1):
    return "-" if value is None else "%.*f" % (digits, value)


def print_table(rows):
    header = ("Group", "Ports", "Corner", "Worst port", "Arc", "Insertion", "Used", "Budget", "Allowed", "Slack")
    lines = [header]
    for row in rows:
        lines.append((row["group"], str(row["ports"]), row["corner"], row["port"] or "-", show(row["arc"]),
                      show(row["insertion"]), show(row["used"]), show(row["budget"], 0), show(row["allowed"]),
                      show(row["slack"])))
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    for line in lines:
        print("  ".join(cell.ljust(width) if column < 4 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(line, widths))))


def main():
    parser = argparse.ArgumentParser(description=HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("libs", nargs="+", help="timing models, one a corner")
    parser.add_argument("--lef", required=True, help="block abstract")
    parser.add_argument("--verilog", required=True, help="block netlist")
    parser.add_argument("--cell", default="vse")
    parser.add_argument("--period", type=float, required=True, help="period of clk in ps")
    parser.add_argument("--slew", type=float, default=20.0,
                        help="transition at the clock and data pins in ps, a little above the 9 to 17 ps "
                             "that the constraints' BUFx4 drivers give (default 20)")
    parser.add_argument("--load", type=float, default=10.0, help="output load in fF, as in the constraints (default 10)")
    args = parser.parse_args()
    if not 500.0 <= args.period <= 10000.0:
        parser.error("--period must be the period of clk in ps")
    CLOCKS["clk"] = args.period
    print("liberty check: clk at %.0f ps" % args.period)

    # Read the views
    report = Report()
    try:
        print("liberty check: reading %s" % args.lef)
        lef_pins = read_lef_pins(args.lef, args.cell)
        print("liberty check: reading %s" % args.verilog)
        verilog_ports = read_verilog_ports(args.verilog, args.cell)
        models = []
        for path in args.libs:
            print("liberty check: reading %s" % path)
            models.append(Model(path, args.cell))
    except (OSError, LibertyError, KeyError, ValueError) as error:
        print("liberty check: cannot read the views: %s" % error)
        print("liberty check: FAIL")
        return 1
    print("liberty check: %d signal ports in the LEF, %d in the netlist, tables read at %.0f ps and %.0f fF" % (
        len(lef_pins), len(verilog_ports), args.slew, args.load))
    for note in EXEMPTIONS:
        print("liberty check: exempt: %s" % note)

    # Check each model
    rows = []
    try:
        for model in models:
            check_ports(report, model, lef_pins, verilog_ports)
            check_arcs(report, model)
            insertion = check_insertion(report, model, args.slew)
            rows += budget_rows(model, insertion, args.slew, args.load)
    except (LibertyError, ValueError) as error:
        report.check("tables", False, str(error))

    # Compare with the budgets
    rows.sort(key=lambda row: [group[0] for group in PORT_GROUPS].index(row["group"]))
    print()
    print_table(rows)
    print()
    for row in rows:
        if row["budget"] is None:
            continue
        name = "%s %s budget" % (row["corner"], row["group"])
        if row["slack"] is None:
            report.check(name, False, "no arc or no insertion to measure it with")
        else:
            report.check(name, row["slack"] >= 0, "%s uses %.1f of %.1f ps, slack %.1f ps" % (
                row["port"], row["used"], row["allowed"], row["slack"]))

    print("liberty check: %s" % ("FAIL" if report.failed else "PASS"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
