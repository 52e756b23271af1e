#!/usr/bin/env python3
# Cell models for gate-level simulation

import argparse
import glob
import os
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def read_kit(folder):
    # Map each RVT cell to its port list and declarations
    cells = {}
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_TT_*.v")))
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^module (\w+) \(([^)]*)\);\n((?:\s*(?:input|output)\b[^;]*;\n)+)", text, re.M):
            ports = [port.strip() for port in match.group(2).split(",")]
            declarations = [line.strip() for line in match.group(3).strip().splitlines()]
            cells[match.group(1)] = (ports, declarations)
    return files, cells


def used_cells(paths):
    masters = set()
    for path in paths:
        for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", open(path).read(), re.M):
            if match.group(1) not in KEYWORDS:
                masters.add(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Writes wrappers that give the LVT and SLVT cells of a netlist "
                                                 "the kit's RVT models, and the list of model files.")
    parser.add_argument("--netlist", action="append", required=True, help="gate-level netlist (repeatable)")
    parser.add_argument("--models", required=True, help="folder of the project's own cell and macro models")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    # Read the kit and the project's models
    kit_files, kit = read_kit(args.kit)
    if not kit:
        print("gate models: no RVT cell models in %s" % args.kit)
        print("gate models: FAIL")
        return 1
    own_files = sorted(glob.glob(os.path.join(args.models, "*.sv")) + glob.glob(os.path.join(args.models, "*.v")))
    own = set()
    for path in own_files:
        own.update(re.findall(r"^module (\w+)", open(path).read(), re.M))
    print("gate models: %d kit cells in %d files, %d own models" % (len(kit), len(kit_files), len(own)))

    # Sort the netlist's cells by where their model comes from
    masters = used_cells(args.netlist)
    defined = set()
    for path in args.netlist:
        defined.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    masters -= defined
    wrappers = []
    empty = []
    missing = []
    for master in sorted(masters):
        if master in kit or master in own:
            continue
        twin = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
        if PHYSICAL.match(master):
            empty.append(master)
        elif twin != master and twin in kit:
            wrappers.append((master, twin))
        else:
            missing.append(master)
    if missing:
        print("gate models: no model for %s" % ", ".join(missing))
        print("gate models: FAIL")
        return 1

    # Write the wrappers and the file list
    # LVT and SLVT cells share the RVT function, and physical-only cells get
    # an empty module because the kit models only the RVT ones.
    os.makedirs(args.out, exist_ok=True)
    wrapper_path = os.path.join(args.out, "vt_cells.v")
    with open(wrapper_path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for master, twin in wrappers:
            ports, declarations = kit[twin]
            out.write("\nmodule %s (%s);\n" % (master, ", ".join(ports)))
            for line in declarations:
                out.write("  %s\n" % line)
            out.write("  %s rvt (%s);\n" % (twin, ", ".join(".%s(%s)" % (port, port) for port in ports)))
            out.write("endmodule\n")
        for master in empty:
            out.write("\nmodule %s;\nendmodule\n" % master)
    list_path = os.path.join(args.out, "models.f")
    with open(list_path, "w") as out:
        for path in kit_files + [wrapper_path] + own_files:
            out.write(os.path.abspath(path) + "\n")
    print("gate models: %d cell types, %d wrapped, %d physical-only, list in %s"
          % (len(masters), len(wrappers), len(empty), list_path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
