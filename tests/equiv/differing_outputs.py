# Outputs that differ at the end of a miter trace
import sys


def last_values(path):
    names = {}
    values = {}
    scope = []
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and len(scope) == 1:
                names.setdefault(words[3], []).append(words[4])
            elif words[0][0] in "bB" and len(words) == 2:
                values[words[1]] = words[0][1:]
            elif words[0][0] in "01xXzZ" and len(words[0]) > 1:
                values[words[0][1:]] = words[0][0]
    result = {}
    for code, signals in names.items():
        for signal in signals:
            result[signal] = values.get(code)
    return result


def main():
    values = last_values(sys.argv[1])
    differing = []
    for name in sorted(values):
        if name.startswith("gold_"):
            port = name[len("gold_"):]
            partner = values.get("gate_" + port)
            if partner is not None and values[name] is not None and int(values[name], 2) != int(partner, 2):
                differing.append(port)
    print(" ".join(differing) if differing else "none found in the trace")


if __name__ == "__main__":
    main()
