#!/usr/bin/env python3
"""Spare cells of a routed layout, one per line: instance, cell, position,
whether it is in use (an input off its group's tie net) and its output net."""
import argparse
import csv
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    units = None
    components = []
    outputs = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match and match.group(1).startswith("spare"):
                    name, cell, _, x, y, orient = match.groups()
                    components.append((name, cell, int(x), int(y), orient))
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                for inst, pin in re.findall(r"\(\s*(spare\S*)\s+(\S+)\s*\)", line):
                    outputs.setdefault(inst, []).append((pin, net))
    if units is None:
        sys.exit("spare list: no UNITS in %s" % path)
    return units, components, outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True, help="CSV file to write")
    args = parser.parse_args()

    units, components, pins = read_def(args.def_file)
    if not components:
        sys.exit("spare list: no spare cells in %s" % args.def_file)
    used = 0
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "x_um", "y_um", "orient", "in_use", "output_net"])
        for name, cell, x, y, orient in sorted(components):
            joined = dict(pins.get(name, []))
            inputs = [net for pin, net in joined.items() if pin not in ("Y", "QN", "L", "CLK", "SE", "SI")]
            in_use = any(not net.endswith("_low") for net in inputs)
            used += in_use
            output = joined.get("Y") or joined.get("QN") or ""
            writer.writerow([name, cell, "%.3f" % (x / units), "%.3f" % (y / units), orient,
                             "yes" if in_use else "no", output])
    print("spare list: %d cells, %d in use, %s" % (len(components), used, args.out))


if __name__ == "__main__":
    main()
