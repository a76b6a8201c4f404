#!/usr/bin/env python3
"""Group the failing setup ends that path_classes.tcl lists.

A class is the pair of register families (unit path and register name, bits
aside) at the start and end of the worst path to each end.  Paths that start
or end at a port are listed on their own.  For each class: the number of
failing ends, the worst slack, the range of stages (cells on the path), and
what one register stage across the class would cost, a scan flip-flop
(SDFHx1, 0.3645 um2) for each failing end; a cut where the logic is
narrower costs less.
"""
import argparse
import collections
import re
import sys

SCAN_FLOP_UM2 = 0.3645


def family(name):
    """Unit path and register name of a pin, with bit indices and the
    synthesis suffix taken off; a port keeps its name without bits."""
    if "/" not in name:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    inst = name.rsplit("/", 1)[0]
    inst = re.sub(r"\$_[A-Z0-9_]+$", "", inst)
    inst = re.sub(r"\[\d+\]", "", inst)
    return inst


def unit(fam):
    if fam.startswith("port "):
        return "port"
    parts = fam.split(".")
    if parts[0] == "u_datapath" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ends", help="the file that path_classes.tcl wrote")
    parser.add_argument("--top", type=int, default=40, help="classes to list")
    args = parser.parse_args()

    worst = {}
    header = None
    with open(args.ends) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                header = line.strip("# \n")
                continue
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"path_classes: {args.ends}:{number}: unparsed line: {line.strip()}")
            slack, start, end, stages = float(fields[0]), fields[1], fields[2], int(fields[3])
            if end not in worst or slack < worst[end][0]:
                worst[end] = (slack, start, stages)
    if header is None:
        sys.exit(f"path_classes: {args.ends}: no header line")

    classes = collections.defaultdict(list)
    for end, (slack, start, stages) in worst.items():
        classes[(family(start), family(end))].append((slack, stages))

    by_unit = collections.defaultdict(list)
    for (start, end), items in classes.items():
        by_unit[unit(end) if not start.startswith("port ") else "port"].extend(items)

    print(f"{header}; {len(worst)} distinct ends, {len(classes)} classes")
    print()
    print(f"{'unit of the end':28s} {'ends':>5s} {'worst ps':>9s} {'stages':>7s} {'stage um2':>9s}")
    for name, items in sorted(by_unit.items(), key=lambda kv: min(s for s, _ in kv[1])):
        stages = [n for _, n in items]
        print(f"{name:28s} {len(items):5d} {min(s for s, _ in items):9.1f} "
              f"{min(stages):3d}-{max(stages):<3d} {len(items) * SCAN_FLOP_UM2:9.1f}")
    print()
    print(f"{'start family -> end family':92s} {'ends':>5s} {'worst ps':>9s} {'stages':>7s} {'stage um2':>9s}")
    ordered = sorted(classes.items(), key=lambda kv: min(s for s, _ in kv[1]))
    ports = [kv for kv in ordered if kv[0][0].startswith("port ") or kv[0][1].startswith("port ")]
    inner = [kv for kv in ordered if kv not in ports]
    for (start, end), items in inner[:args.top]:
        stages = [n for _, n in items]
        label = f"{start} -> {end}"
        print(f"{label:92s} {len(items):5d} {min(s for s, _ in items):9.1f} "
              f"{min(stages):3d}-{max(stages):<3d} {len(items) * SCAN_FLOP_UM2:9.1f}")
    if len(inner) > args.top:
        rest = [item for _, items in inner[args.top:] for item in items]
        print(f"{'(' + str(len(inner) - args.top) + ' further classes)':92s} {len(rest):5d} "
              f"{min(s for s, _ in rest):9.1f}")
    print()
    print("port paths")
    if not ports:
        print("  none failing")
    for (start, end), items in ports:
        stages = [n for _, n in items]
        label = f"{start} -> {end}"
        print(f"{label:92s} {len(items):5d} {min(s for s, _ in items):9.1f} {min(stages):3d}-{max(stages):<3d}")


if __name__ == "__main__":
    main()
