#!/usr/bin/env python3
# Routed layout check

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import MAX_SLVT_SHARE, MAX_UTILIZATION, Report, read_config, read_lef_sizes, section, statements

RESERVED_LAYER = "M7"
FILL = ("FILLER", "DECAP")
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP", "fakeram")
ROUTE_START = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TOKEN = re.compile(r"\(|\)|[^\s()]+")


def read_tech(path):
    # Default wire widths and the fixed vias' shapes, in microns
    widths = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) >= 2:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and via is None and len(words) == 2 and layer not in widths:
            widths[layer] = float(words[1])
        elif words[0] == "END" and len(words) >= 2 and words[1] == layer:
            layer = None
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif via and words[0] == "LAYER":
            via_layer = words[1]
        elif via and words[0] == "RECT":
            vias[via].append((via_layer, [float(value) for value in words[1:5]]))
        elif via and words[0] == "END" and words[1:2] == [via]:
            via = None
    return widths, vias


def read_def_vias(text, units):
    # Shapes of the vias that the DEF itself defines, relative to their origin
    vias = {}
    for item in statements(section(text, "VIAS")):
        name = item.split()[1]
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
            shapes.append((layer, [int(v) / units for v in (x0, y0, x1, y1)]))
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*?\+ LAYERS (\S+) (\S+) (\S+).*?\+ CUTSPACING (\d+) (\d+)"
                         r".*?\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", item, re.S)
        if rule:
            cut_x, cut_y = int(rule.group(1)), int(rule.group(2))
            bottom, top = rule.group(3), rule.group(5)
            space_x, space_y = int(rule.group(6)), int(rule.group(7))
            enclosure = [int(rule.group(n)) for n in range(8, 12)]
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", item)
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2.0
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2.0
            for layer, ex, ey in ((bottom, enclosure[0], enclosure[1]), (top, enclosure[2], enclosure[3])):
                shapes.append((layer, [(-half_x - ex) / units, (-half_y - ey) / units,
                                       (half_x + ex) / units, (half_y + ey) / units]))
        vias[name] = shapes
    return vias


def route_shapes(item, units, widths, vias, special):
    # Walk one net's routing and give each shape on the reserved layer
    tokens = TOKEN.findall(item)
    index = 0
    layer = None
    width = 0.0
    point = None
    virtual = False
    started = False
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token in ROUTE_START:
            started = True
            layer = tokens[index]
            index += 1
            width = widths.get(layer, 0.0)
            if special and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                width = int(tokens[index]) / units
                index += 1
            point = None
        elif not started:
            continue
        elif token == "+":
            if index < len(tokens) and tokens[index] in ROUTE_START:
                continue
            index += 2
        elif token == "TAPER":
            continue
        elif token in ("MASK", "TAPERRULE", "STYLE", "SHAPE"):
            index += 1
        elif token == "VIRTUAL":
            virtual = True
        elif token == "RECT" and tokens[index] == "(":
            values = tokens[index + 1:index + 5]
            index += 6
            if point and layer == RESERVED_LAYER:
                dx0, dy0, dx1, dy1 = (int(v) / units for v in values)
                yield (point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1)
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index:end]
            index = end + 1
            x = point[0] if values[0] == "*" and point else int(values[0]) / units
            y = point[1] if values[1] == "*" and point else int(values[1]) / units
            if point and layer == RESERVED_LAYER and not virtual:
                half = width / 2.0
                yield (min(point[0], x) - half, min(point[1], y) - half, max(point[0], x) + half, max(point[1], y) + half)
            point = (x, y)
            virtual = False
        elif token == ";":
            break
        elif point and token not in ORIENTS:
            turned = index < len(tokens) and tokens[index] in ("E", "W", "FE", "FW")
            for via_layer, (x0, y0, x1, y1) in vias.get(token, []):
                if via_layer == RESERVED_LAYER:
                    if turned:
                        x0, y0, x1, y1 = y0, x0, y1, x1
                    yield (point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1)


def inside(shape, band):
    return shape[0] < band[2] and band[0] < shape[2] and shape[1] < band[3] and band[1] < shape[3]


def main():
    parser = argparse.ArgumentParser(description="Checks a routed DEF for the M7 reservation, utilization and "
                                                 "SLVT share.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--config", required=True, action="append",
                        help="flow/config.mk, then any flow settings that follow it")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7"))
    parser.add_argument("--bands", help="band list (LAYER x0 y0 x1 y1 a line), for a DEF written without its blockages")
    args = parser.parse_args()

    # Read the inputs
    try:
        config = read_config(args.config)
        die_setting = [float(value) for value in config["DIE_AREA"].split()]
        core_setting = [float(value) for value in config["CORE_AREA"].split()]
        print("layout check: reading %s" % args.def_file)
        text = open(args.def_file).read()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) / units for value in
               re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        sizes = read_lef_sizes(glob.glob(os.path.join(args.platform, "lef", "*.lef")))
        widths, vias = read_tech(os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef"))
        vias.update(read_def_vias(text, units))
    except (OSError, AttributeError, ValueError, KeyError) as error:
        print("layout check: cannot read the inputs: %s" % error)
        print("layout check: FAIL")
        return 1
    report = Report()

    # Keep the margins of the settings around the DEF's own die
    core = [die[side] + core_setting[side] - die_setting[side] for side in range(4)]
    print("layout check: die %.3f x %.3f um, core %.3f x %.3f um" % (die[2] - die[0], die[3] - die[1],
                                                                  core[2] - core[0], core[3] - core[1]))

    # Take the widest rule's width on M7, so that no wire is drawn too thin
    for rule in re.findall(r"LAYER %s WIDTH (\d+)" % RESERVED_LAYER, section(text, "NONDEFAULTRULES")):
        widths[RESERVED_LAYER] = max(widths.get(RESERVED_LAYER, 0.0), int(rule) / units)

    # Reserved bands
    bands = []
    for item in statements(section(text, "BLOCKAGES")):
        match = re.search(r"LAYER %s\b.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)" % RESERVED_LAYER, item, re.S)
        if match:
            bands.append([int(value) / units for value in match.groups()])
    if args.bands:
        try:
            for line in open(args.bands):
                words = line.split()
                if len(words) == 5 and words[0] == RESERVED_LAYER:
                    bands.append([float(value) for value in words[1:]])
        except (OSError, ValueError) as error:
            print("layout check: cannot read the bands: %s" % error)
            print("layout check: FAIL")
            return 1
    print("layout check: %d %s bands: %s" % (len(bands), RESERVED_LAYER,
                                            ", ".join("%.3f to %.3f um" % (band[0], band[2]) for band in bands)))
    report.check("m7 bands present", len(bands) > 0, "%d routing blockages on %s" % (len(bands), RESERVED_LAYER))

    # Wires, vias and pins on M7
    print("layout check: reading the routing")
    shapes = {"signal": 0, "power": 0}
    intruders = {"signal": [], "power": []}
    for kind, name in (("signal", "NETS"), ("power", "SPECIALNETS")):
        for item in statements(section(text, name)):
            net = item.split()[1]
            for shape in route_shapes(item, units, widths, vias, kind == "power"):
                shapes[kind] += 1
                if any(inside(shape, band) for band in bands):
                    intruders[kind].append("%s at x %.3f to %.3f, y %.3f" % (net, shape[0], shape[2], shape[1]))
    for item in statements(section(text, "PINS")):
        for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
            if layer == RESERVED_LAYER and place:
                px, py = int(place.group(1)), int(place.group(2))
                shape = [(px + int(x0)) / units, (py + int(y0)) / units, (px + int(x1)) / units, (py + int(y1)) / units]
                shapes["signal"] += 1
                if any(inside(shape, band) for band in bands):
                    intruders["signal"].append("pin %s" % item.split()[1])
    for kind in ("signal", "power"):
        found = intruders[kind]
        report.check("m7 %s outside bands" % kind, not found,
                     "%d %s shapes on %s, %d in a band%s" % (shapes[kind], kind, RESERVED_LAYER, len(found),
                                                            (": " + "; ".join(found[:4])) if found else ""))

    # Utilization and SLVT share
    used = 0.0
    cells = 0
    slvt = 0
    unknown = set()
    for item in statements(section(text, "COMPONENTS")):
        master = item.split()[2]
        if master not in sizes:
            unknown.add(master)
            continue
        if master.startswith(FILL):
            continue
        used += sizes[master][0] * sizes[master][1]
        if master.startswith(NOT_LOGIC):
            continue
        cells += 1
        slvt += master.endswith("_SL")
    if unknown:
        report.check("cell sizes", False, "no LEF size for %s" % ", ".join(sorted(unknown)[:4]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * used / core_area
    share = 100.0 * slvt / max(cells, 1)
    report.check("utilization", 0 < utilization <= MAX_UTILIZATION,
                 "%.1f%% of %.0f um2, fill left out (at most %.0f%%)" % (utilization, core_area, MAX_UTILIZATION))
    report.check("slvt share", cells > 0 and share <= MAX_SLVT_SHARE,
                 "%d of %d cells, %.1f%% (at most %.0f%%)" % (slvt, cells, share, MAX_SLVT_SHARE))

    print("FIGURE layout_m7_band_intrusions %d" % (len(intruders["signal"]) + len(intruders["power"])))
    print("FIGURE layout_utilization_pct %.1f" % utilization)
    print("FIGURE layout_slvt_share_pct %.1f" % share)
    print("FIGURE layout_cells %d" % cells)
    print("layout check: %s" % ("FAIL" if report.failed else "PASS"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
