#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, one line each, from its timing reports."""
import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^Startpoint: (\S+)")
ENDPOINT = re.compile(r"^Endpoint: (\S+)")
ARC = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+([-\d.]+)\s+([-\d.]+)\s+[v^]\s+(\S+)/(\S+)\s+\((\S+)\)")
SLACK = re.compile(r"^\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)")
ARRIVAL = re.compile(r"^\s*[\d.]+\s+data arrival time")
PORT = re.compile(r"^\s.*[v^]\s+(\S+)\s+\(in\)")


def unit(name):
    """Unit of a register by its instance path: the first two levels, or the first."""
    parts = name.split(".")
    if len(parts) == 1:
        return "port"
    if len(parts) > 2 and parts[1].startswith("u_"):
        return ".".join(parts[:2])
    return parts[0]


def first_path(path):
    """Start, end, slack and the data path's cells of the first path in a report."""
    lines = path.read_text().splitlines()
    start = end = slack = None
    cells = []
    launched = False
    for line in lines:
        if start is None:
            match = HEADER.match(line)
            if match:
                start = match.group(1)
            continue
        match = ENDPOINT.match(line)
        if match and end is None:
            end = match.group(1)
            continue
        if ARRIVAL.match(line):
            break
        match = PORT.match(line)
        if match and match.group(1) == start:
            launched = True
            continue
        match = ARC.match(line)
        if not match:
            continue
        instance, pin, master = match.group(3), match.group(4), match.group(5)
        if instance == start and pin not in ("CLK", "clk"):
            launched = True
            continue
        if launched:
            cells.append((instance, master))
    for line in lines:
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
            break
    if start is None or end is None or slack is None or not launched:
        sys.exit(f"worst paths: can't read the first path of {path}")
    return start, end, slack, cells


def describe(kind, mode, corner, path):
    start, end, slack, cells = first_path(path)
    added = sum(1 for instance, _ in cells if re.match(r"^(rebuffer|hold|remap|load_slew|split)", instance))
    return (f"{kind:5} {mode:5} {corner:2} {slack * 1000:+7.1f} ps  {unit(start)} -> {unit(end)}  "
            f"{len(cells)} stages ({added} added by repair)\n"
            f"      from {start}\n      to   {end}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=Path, help="the run's timing folder (MODE/CORNER/setup.rpt)")
    args = parser.parse_args()
    worst = {}
    for report in sorted(args.timing.glob("*/*/*.rpt")):
        kind = report.stem
        if kind not in ("setup", "hold"):
            continue
        mode, corner = report.parent.parent.name, report.parent.name
        start, end, slack, cells = first_path(report)
        worst.setdefault((kind, mode), []).append((slack, corner, report))
    if not worst:
        sys.exit(f"worst paths: no setup or hold reports under {args.timing}")
    lines = [describe("setup", "func", "SS", args.timing / "func" / "SS" / "setup.rpt")]
    for kind, mode in (("hold", "func"), ("setup", "shift"), ("hold", "shift")):
        if (kind, mode) not in worst:
            sys.exit(f"worst paths: no {kind} report of mode {mode}")
        slack, corner, report = min(worst[(kind, mode)])
        lines.append(describe(kind, mode, corner, report))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
