# Units to prove
import pathlib
import re
import sys

GATE = re.compile(r"^\s*vse_clock_gate\b", re.MULTILINE)
CLOCK_PIN = re.compile(r"\.(\w*clk\w*)\s*\(\s*(\w+)\s*\)")
CLOCK_INPUT = re.compile(r"^\s*input\s+logic\s+(\w*clk\w*)\b", re.MULTILINE)


def gate_count(path):
    return len(GATE.findall(path.read_text())) if path.exists() else 0


def instances(text, module):
    # Text of each instance of a module, from its name to the closing ");"
    return re.findall(r"\b%s\b\s*(?:#\s*\(.*?\)\s*)?\w+\s*\((.*?)\);" % module, text, re.DOTALL)


def main():
    rtl, release = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    files = sorted(rtl.glob("vse_*.sv"))
    units = [path.stem for path in files if gate_count(path) > gate_count(release / path.name)]

    # Add a parent when a clock pin of a unit instance is tied to a net other than clk
    parents = []
    covered = set()
    for path in files:
        text = path.read_text()
        for unit in units:
            for body in instances(text, unit):
                if any(net != "clk" for _, net in CLOCK_PIN.findall(body)):
                    covered.add(unit)
                    if path.stem not in units and path.stem not in parents:
                        parents.append(path.stem)

    # Leave a unit with a second clock input to its parent, where that clock is made
    units = [unit for unit in units
             if unit not in covered or set(CLOCK_INPUT.findall((rtl / (unit + ".sv")).read_text())) <= {"clk"}]
    print(" ".join(units + parents))


if __name__ == "__main__":
    main()
