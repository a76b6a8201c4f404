#!/usr/bin/env python3
"""Timing of the block's models in the wrapper against the routed block's own port paths."""
import argparse
import csv
import os
import sys

MODES = ("func", "shift")
CORNERS = ("ss", "ff")
GROUPS = (
    ("in", ("setup", "hold")),
    ("out", ("setup", "hold", "out_max", "out_min")),
    ("reset", ("setup", "hold")),
    ("scan", ("setup", "hold", "out_max", "out_min")),
)
# Worst of a group: the latest required data and the slowest output, or for
# the early output the fastest.
WORST = {"setup": max, "hold": max, "out_max": max, "out_min": min}


def group_of(pin):
    if pin.startswith("in_"):
        return "in"
    if pin.startswith("out_"):
        return "out"
    if pin == "rst_n":
        return "reset"
    if pin.startswith(("scan_", "test_mode")):
        return "scan"
    return None


def read_figures(path):
    if not os.path.isfile(path):
        raise SystemExit(f"check views: no file {path}")
    figures = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or "value" not in reader.fieldnames:
            raise SystemExit(f"check views: {path} has no header")
        for row in reader:
            value = row["value"]
            if value != "-":
                try:
                    value = float(value)
                except ValueError:
                    raise SystemExit(f"check views: {path}: unreadable value {value!r} for {row['pin']}")
            figures[(row["pin"], row["check"], row["edge"])] = value
    if not figures:
        raise SystemExit(f"check views: {path} holds no figures")
    return figures


def compare(model, block, tolerance):
    faults = []
    groups = {}
    for key in sorted(set(model) | set(block)):
        pin, check, edge = key
        group = group_of(pin)
        if group is None:
            faults.append(f"{pin}: port of no group")
            continue
        if key not in model or key not in block:
            side = "model" if key not in model else "block"
            faults.append(f"{pin} {check} {edge}: pin missing from the {side} figures")
            continue
        model_value, block_value = model[key], block[key]
        if model_value == "-" and block_value == "-":
            continue
        if model_value == "-":
            faults.append(f"{pin} {check} {edge}: no arc in the model, block {block_value:.1f} ps")
            continue
        if block_value == "-":
            faults.append(f"{pin} {check} {edge}: model {model_value:.1f} ps, no path in the block")
            continue
        difference = model_value - block_value
        if abs(difference) > tolerance:
            faults.append(f"{pin} {check} {edge}: model {model_value:.1f} ps, block {block_value:.1f} ps, "
                          f"difference {difference:+.1f} ps")
        groups.setdefault((group, check), []).append((model_value, block_value, difference))
    return groups, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="folder of model_MODE_CORNER.tsv and block_MODE_CORNER.tsv")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--label", default="")
    parser.add_argument("--summary", help="CSV of the figures by group")
    args = parser.parse_args()

    rows = []
    faults = []
    for mode in MODES:
        for corner in CORNERS:
            model = read_figures(os.path.join(args.timing, f"model_{mode}_{corner}.tsv"))
            block = read_figures(os.path.join(args.timing, f"block_{mode}_{corner}.tsv"))
            groups, found = compare(model, block, args.tolerance)
            faults += [f"{mode} {corner}: {fault}" for fault in found]
            for group, checks in GROUPS:
                for check in checks:
                    figures = groups.get((group, check))
                    if not figures:
                        faults.append(f"{mode} {corner}: group {group} has no {check} figure")
                        continue
                    worst = WORST[check]
                    rows.append({
                        "mode": mode, "corner": corner, "group": group, "check": check,
                        "ports": len(figures),
                        "model_ps": round(worst(figure[0] for figure in figures), 1),
                        "block_ps": round(worst(figure[1] for figure in figures), 1),
                        "largest_difference_ps": round(max((figure[2] for figure in figures), key=abs), 1),
                    })

    print(f"{'mode':6} {'corner':6} {'group':6} {'check':8} {'figures':>7} {'model':>8} {'block':>8} {'largest diff':>12}")
    for row in rows:
        print(f"{row['mode']:6} {row['corner']:6} {row['group']:6} {row['check']:8} {row['ports']:7d} "
              f"{row['model_ps']:8.1f} {row['block_ps']:8.1f} {row['largest_difference_ps']:+12.1f}")
    if args.summary:
        with open(args.summary, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()) if rows else ["mode"])
            writer.writeheader()
            writer.writerows(rows)

    label = f" {args.label}" if args.label else ""
    for fault in faults[:40]:
        print(f"fault: {fault}")
    if len(faults) > 40:
        print(f"fault: {len(faults) - 40} more")
    if faults:
        print(f"views timing{label}: fail, {len(faults)} faults at a tolerance of {args.tolerance:g} ps")
        sys.exit(1)
    print(f"views timing{label}: pass, every figure within {args.tolerance:g} ps")


if __name__ == "__main__":
    main()
