#!/usr/bin/env python3
"""Vt mix of the standard cells in a placed or routed DEF."""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--max-slvt-pct", type=float, default=25.0)
args = parser.parse_args()

counts = {}
in_components = False
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components or not line.lstrip().startswith("-"):
            continue
        fields = line.split()
        master = fields[2]
        if PHYSICAL.match(master):
            continue
        match = VT.search(master)
        if match is None:
            if master.startswith("fake"):
                continue
            sys.exit(f"unknown cell {master}: can't tell its Vt")
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1

total = sum(counts.values())
if total == 0:
    sys.exit("no standard cells in the DEF")
for flavour in ("L", "R", "SL", "SRAM"):
    if flavour in counts:
        print(f"{flavour:5s} {counts[flavour]:7d} {100.0 * counts[flavour] / total:5.1f}%")
slvt = 100.0 * counts.get("SL", 0) / total
print(f"SLVT {slvt:.1f}% of {total} cells (limit {args.max_slvt_pct:.0f}%)")
if slvt > args.max_slvt_pct:
    print("Vt check: fail")
    sys.exit(1)
print("Vt check: pass")
