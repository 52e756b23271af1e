#!/usr/bin/env python3
# Floorplan check

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# Columns from west to east: wrapper instances A and B and the orientation
COLUMNS = [
    ("color_l", "u_color_l_a", "u_color_l_b", "MY"),
    ("disp_l", "u_disp_l_a", "u_disp_l_b", "R0"),
    ("disp_r", "u_disp_r_a", "u_disp_r_b", "MY"),
    ("color_r", "u_color_r_a", "u_color_r_b", "R0"),
    ("hist", "u_hist_a", "u_hist_b", "R0"),
]
DEF_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}

# Pin sides and layers by port name
PIN_RULES = [
    (r"cam_[lr]_", "west", "M6"),
    (r"(hist_|eye_)", "east", "M6"),
    (r"(clk|rst_n|ring_|scan_)", "south", "M5"),
]

MAX_UTILIZATION = 65.0
MAX_SLVT_SHARE = 32.0
CHAINS = 16
STACK_GAP = (3.9, 4.3)
FLUSH = 0.05


def read_config(paths):
    # Later files override earlier ones, as a derivative's settings follow
    # release 1.0's
    settings = {}
    for line in (line for path in paths for line in open(path)):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(text):
    # Split a DEF section into statements that begin with '-' and end with ';'
    return [part.strip() for part in re.split(r";\s*\n", text) if part.strip().startswith("-")]


def section(text, name):
    match = re.search(r"^%s\b.*?$(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))

    design["components"] = {}
    for item in statements(section(text, "COMPONENTS")):
        match = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
        else:
            words = item.split()
            design["components"][words[1].replace("\\", "")] = (words[2], None, None, None)

    design["pins"] = {}
    design["pin_centres"] = {}
    for item in statements(section(text, "PINS")):
        name = item.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        net = re.search(r"\+ NET (\S+)", item)
        if layer and place:
            design["pins"][name] = (layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units,
                                    net.group(1) if net else name)
            shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            if shape:
                x0, y0, x1, y1 = (int(v) for v in shape.groups())
                design["pin_centres"][name] = ((int(place.group(1)) + (x0 + x1) / 2) / units,
                                               (int(place.group(2)) + (y0 + y1) / 2) / units)

    design["blockages"] = []
    for item in statements(section(text, "BLOCKAGES")):
        match = re.search(r"LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item, re.S)
        if match:
            layer = match.group(1)
            box = [int(v) / units for v in match.groups()[1:]]
            design["blockages"].append((layer, box))

    design["nets"] = {}
    for item in statements(section(text, "NETS")):
        name = item.split()[1]
        pins = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        design["nets"][name.replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]

    design["m7_power"] = []
    for item in statements(section(text, "SPECIALNETS")):
        for match in re.finditer(r"M7 (\d+) (?:\+ \S+ \S+ )*\( (\S+) (\S+) \) \( (\S+) (\S+) \)", item):
            width = int(match.group(1)) / units
            x0 = match.group(2)
            x1 = match.group(4) if match.group(4) != "*" else x0
            design["m7_power"].append((int(x0) / units - width / 2, int(x1) / units + width / 2))
    return design


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print("%-5s %-24s %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            self.failed += 1


def overlaps(a0, a1, b0, b1):
    return a0 < b1 and b0 < a1


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, action="append",
                        help="flow/config.mk, then any flow settings that follow it")
    parser.add_argument("--pins", help="pin table of another layout (scripts/pin_table.py) to hold the pins to")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7"))
    parser.add_argument("--clones", required=True, help="clone record of the placement step")
    args = parser.parse_args()

    # Read the inputs
    try:
        config = read_config(args.config)
        print("Reading %s" % args.def_file)
        design = read_def(args.def_file)
        sizes = read_lef_sizes(glob.glob(os.path.join(args.platform, "lef", "*.lef")))
        core = [float(value) for value in config["CORE_AREA"].split()]
        halo_x = float(config["MACRO_ROWS_HALO_X"])
        halo_y = float(config["MACRO_ROWS_HALO_Y"])
        print("Reading %s" % args.clones)
        with open(args.clones) as record:
            cloned = [line.split() for line in record if line.strip() and not line.startswith("#")]
        table = []
        if args.pins:
            print("Reading %s" % args.pins)
            with open(args.pins) as pins:
                for line in pins:
                    if line.strip() and not line.startswith("#"):
                        name, side, layer, position = line.split()
                        table.append((name, side, layer, float(position)))
            if not table:
                raise ValueError("no pins in %s" % args.pins)
    except (OSError, AttributeError, ValueError, KeyError) as error:
        print("FAIL  cannot read the inputs: %s" % error)
        return 2
    if not design["components"] or not sizes:
        print("FAIL  no components or no cell sizes")
        return 2

    report = Report()
    die_lx, die_ly, die_ux, die_uy = design["die"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilization of cells, taps and macros over the core
    used = 0.0
    cells = 0
    slvt = 0
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes:
            report.check("cell sizes", False, "%s has no LEF size" % master)
            return 1
        width, height = sizes[master]
        used += width * height
        if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master.startswith("fakeram"):
            continue
        cells += 1
        slvt += master.endswith("_SL")
    utilization = 100.0 * used / core_area
    report.check("utilization", utilization <= MAX_UTILIZATION,
                 "%.1f%% of %.0f um2 (at most %.0f%%)" % (utilization, core_area, MAX_UTILIZATION))
    share = 100.0 * slvt / max(cells, 1)
    report.check("slvt share", share <= MAX_SLVT_SHARE,
                 "%d of %d cells, %.1f%% (at most %.0f%%)" % (slvt, cells, share, MAX_SLVT_SHARE))

    # Macro columns, orientations, stacking and order
    boxes = {}
    previous_x = None
    for column, north, south, orient in COLUMNS:
        for wrapper in (north, south):
            name = wrapper + ".u_ram"
            if name not in design["components"] or design["components"][name][1] is None:
                report.check("macro " + wrapper, False, "not placed")
                continue
            master, x, y, def_orient = design["components"][name]
            width, height = sizes[master]
            boxes[wrapper] = (x, y, x + width, y + height)
            report.check("orientation " + wrapper, DEF_ORIENT.get(def_orient) == orient,
                         "%s, wanted %s" % (DEF_ORIENT.get(def_orient, def_orient), orient))
        if north not in boxes or south not in boxes:
            continue
        top, bottom = boxes[north], boxes[south]
        gap = top[1] - bottom[3]
        stacked = (abs(top[0] - bottom[0]) < FLUSH and abs(top[3] - core[3]) < FLUSH
                   and abs(bottom[1] - core[1]) < FLUSH and STACK_GAP[0] <= gap <= STACK_GAP[1])
        report.check("stack " + column, stacked,
                     "A at %.3f to %.3f, B at %.3f to %.3f, gap %.2f um" % (top[1], top[3], bottom[1], bottom[3], gap))
        ordered = previous_x is None or bottom[0] > previous_x
        report.check("order " + column, ordered, "x %.3f" % bottom[0])
        previous_x = bottom[2]

    # Keep rows and cells out of each macro's halo
    for wrapper, (x0, y0, x1, y1) in boxes.items():
        keep = (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)
        rows = [row for row in design["rows"]
                if overlaps(row[0], row[2], keep[0], keep[2]) and overlaps(row[1], row[1] + 0.27, keep[1], keep[3])]
        intruders = [name for name, (master, x, y, orient) in design["components"].items()
                     if x is not None and not master.startswith("fakeram")
                     and keep[0] < x + sizes[master][0] and x < keep[2]
                     and keep[1] < y + sizes[master][1] and y < keep[3]]
        report.check("keep-out " + wrapper, not rows and not intruders,
                     "%d rows and %d cells within %.1f x %.1f um" % (len(rows), len(intruders), halo_x, halo_y))

    # Pins on their edges and layers
    misplaced = []
    for name, (layer, x, y, net) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        for pattern, side, wanted in PIN_RULES:
            if re.match(pattern, name):
                at = {"west": abs(x - die_lx) < 1.0, "east": abs(x - die_ux) < 1.0,
                      "south": abs(y - die_ly) < 1.0}[side]
                if not at or layer != wanted:
                    misplaced.append("%s on %s at %.2f %.2f" % (name, layer, x, y))
                break
        else:
            misplaced.append("%s has no side" % name)
    report.check("pins", not misplaced and len(design["pins"]) > 0,
                 "%d pins, %d misplaced%s" % (len(design["pins"]), len(misplaced),
                                             (": " + ", ".join(misplaced[:4])) if misplaced else ""))

    # Pins at the table's positions: west and east pins at its heights, south
    # pins at its offsets from the die's south-west corner, each within 1 nm
    if args.pins:
        moved = []
        for name, side, layer, position in table:
            if name not in design["pin_centres"]:
                moved.append("%s missing" % name)
                continue
            x, y = design["pin_centres"][name]
            if side == "south":
                ok = abs(x - die_lx - position) < 0.001 and abs(y - die_ly) < 1.0
            elif side in ("west", "east"):
                edge = die_lx if side == "west" else die_ux
                ok = abs(y - die_ly - position) < 0.001 and abs(x - edge) < 1.0
            else:
                ok = False
            if not ok or design["pins"][name][0] != layer:
                moved.append("%s on %s at %.3f %.3f" % (name, design["pins"][name][0], x, y))
        extra = sorted(set(design["pin_centres"]) - {name for name, side, layer, position in table} - {"VDD", "VSS"})
        report.check("pins as the table", not moved and not extra,
                     "%d of %d pins at the table's positions, %d not in the table%s" % (
                         len(table) - len(moved), len(table), len(extra),
                         (": " + ", ".join((moved + extra)[:4])) if moved or extra else ""))

    # Routing layers
    layers_ok = config.get("MAX_ROUTING_LAYER") == "M7" and config.get("MIN_ROUTING_LAYER") in ("M1", "M2")
    report.check("routing layers", layers_ok,
                 "%s to %s" % (config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")))

    # M7 reservation over the macro columns, free of power straps
    bands = [box for layer, box in design["blockages"] if layer == "M7"]
    covered = sum(box[2] - box[0] for box in bands)
    inside = all(any(box[0] >= macro[0] - FLUSH and box[2] <= macro[2] + FLUSH for macro in boxes.values())
                 for box in bands)
    columns_hit = {column for column, north, south, orient in COLUMNS
                   if north in boxes and any(overlaps(box[0], box[2], boxes[north][0], boxes[north][2]) for box in bands)}
    third = (core[2] - core[0]) / 3.0
    report.check("m7 reservation", len(columns_hit) == len(COLUMNS) and inside and covered >= 0.98 * third,
                 "%d bands over %d columns, %.1f um of %.1f um wanted" % (len(bands), len(columns_hit), covered, third))
    straps = [strap for strap in design["m7_power"] if any(overlaps(strap[0], strap[1], box[0], box[2]) for box in bands)]
    report.check("m7 power outside bands", not straps and len(design["m7_power"]) > 0,
                 "%d M7 straps, %d in a band" % (len(design["m7_power"]), len(straps)))

    # Trace the scan chains through buffers from scan_in to scan_out
    loads = defaultdict(list)
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            loads[net].append((inst, pin))
            net_of[(inst, pin)] = net
    scan_flops = {name for name, value in design["components"].items() if value[0].startswith("SDFH")}
    chained = set()
    lengths = []
    broken = []
    for chain in range(CHAINS):
        start = design["pins"].get("scan_in[%d]" % chain)
        end = design["pins"].get("scan_out[%d]" % chain)
        if not start or not end:
            broken.append("%d has no ports" % chain)
            continue
        net, length = start[3], 0
        while True:
            frontier, seen, found = [net], set(), []
            while frontier:
                current = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in loads.get(current, []):
                    master = design["components"].get(inst, ("",))[0]
                    if pin == "SI" and inst in scan_flops:
                        found.append(("flop", inst))
                    elif inst == "PIN" and pin == "scan_out[%d]" % chain:
                        found.append(("out", pin))
                    elif pin == "A" and re.match(r"(BUF|INV|HB)", master):
                        frontier.append(net_of.get((inst, "Y")))
            flops = [inst for kind, inst in found if kind == "flop"]
            if len(flops) == 1 and flops[0] not in chained:
                chained.add(flops[0])
                length += 1
                net = net_of.get((flops[0], "QN"))
                continue
            if not flops and ("out", "scan_out[%d]" % chain) in found and length > 0:
                lengths.append(length)
            else:
                broken.append("%d after %d flip-flops" % (chain, length))
            break
    unchained = len(scan_flops - chained)
    report.check("scan chains", len(lengths) == CHAINS and unchained == 0,
                 "%d of %d whole, %d scan flip-flops outside%s%s" % (
                     len(lengths), CHAINS, unchained,
                     (", lengths %d to %d" % (min(lengths), max(lengths))) if lengths else "",
                     (", broken: " + "; ".join(broken[:4])) if broken else ""))

    # Count the register copies and find each in a chain beside its original
    plain = {name.replace("\\", ""): name for name in scan_flops}
    copies = {name for name in plain if re.search(r"_clone[0-9]+$", name)}
    recorded = set()
    for fields in cloned:
        recorded.update(re.findall(r"\S+_clone[0-9]+", " ".join(fields).replace("{", " ").replace("}", " ")))
    orphans = [name for name in copies if re.sub(r"_clone[0-9]+$", "", name) not in plain]
    outside = [name for name in copies if plain[name] not in chained]
    report.check("register copies", copies == recorded and not orphans and not outside,
                 "%d copies of %d registers placed, %d in the record, %d without their original, %d outside a chain" % (
                     len(copies), len(cloned), len(recorded), len(orphans), len(outside)))

    print("%d checks failed" % report.failed if report.failed else "All checks passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
