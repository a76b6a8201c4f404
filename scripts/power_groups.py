#!/usr/bin/env python3
import argparse
import csv
import gzip
import json
import math
import re
import sys
import tomllib
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
LANES = ("u_datapath.u_lane0", "u_datapath.u_lane1")
# The received-power revisions' unit, grouped like a lane where it exists
RSRP = "u_rsrp"
UNITS = LANES + (RSRP,)
TOLERANCE = 0.005


def fail(message):
    sys.exit(f"power groups: {message}")


def need(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path


def sheet_figures(limits):
    try:
        figures = tomllib.loads(need(limits).read_text())["power"]["macro_mw"]
    except (KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"{limits} has no readable [power] macro_mw ({error})")
    if not figures or not all(isinstance(value, (int, float)) and value > 0 for value in figures.values()):
        fail(f"{limits}: macro_mw must give each macro a power above zero")
    return figures


def report_figures(run):
    path = need(run / "report.json")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (KeyError, json.JSONDecodeError) as error:
        fail(f"{path} can't be read ({error})")
    wanted = ["power_mw"] + [f"{part}_power_mw" for part in
                             ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro")]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}: did the power check pass?")
    return figures


def instance_rows(run):
    path = need(run / "power" / "instances.tsv")
    rows = []
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines[-1] != "":
        fail(f"{path} does not end with a newline, so it was cut short")
    if lines[0].split("\t") != HEADER:
        fail(f"{path} line 1 is not the header {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path} line {number} has {len(fields)} columns, not {len(HEADER)}")
        try:
            watts = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path} line {number}: a power column is not a number")
        if not all(math.isfinite(value) for value in watts):
            fail(f"{path} line {number}: a power column is not finite")
        if abs(sum(watts[:3]) - watts[3]) > 1e-9 + 1e-6 * abs(watts[3]):
            fail(f"{path} line {number}: internal, switching and leakage do not add up to the total")
        rows.append((fields[0], fields[1], [value * 1e3 for value in watts]))
    if not rows:
        fail(f"{path} has no instances")
    return rows


def timer_classes(run):
    # Later lines win, as in the sign-off: a register that drives a clock counts as clock.
    path = need(run / "power" / "clocks.log")
    classes = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^GROUP (\w+) (\S+)$", line)
        if match:
            classes[match.group(2)] = match.group(1)
    if not classes:
        fail(f"{path} has no GROUP lines")
    return classes


def output_pins(run):
    """Output pins of every cell in the Liberty files that the power run read."""
    script = need(run / "power" / "power.tcl").read_text()
    listed = re.search(r"set ::so::libs \[list (.*)\]", script)
    if not listed:
        fail(f"{run / 'power' / 'power.tcl'} names no Liberty files")
    outputs, cell, pin = {}, None, None
    for library in re.findall(r'"([^"]+)"', listed.group(1)):
        opener = gzip.open if library.endswith(".gz") else open
        with opener(need(Path(library)), "rt") as handle:
            for line in handle:
                if match := re.match(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line):
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                elif match := re.match(r'^\s*(?:pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', line):
                    pin = match.group(1)
                elif re.match(r'^\s*direction\s*:\s*"?output', line) and cell:
                    outputs[cell].add(pin)
    return outputs


def net_names(text):
    names = []
    for part in text.strip().strip("{}").split(","):
        part = part.strip()
        if part and not re.match(r"^\d+'[bhd]", part):
            names.append(part.lstrip("\\").strip())
    return names


def lane_logic(run, classes, macro_names, names):
    """Lane of each logic cell whose loads, through other logic, end only in that lane's registers.

    Synthesis flattens the logic under generated names, so only registers keep their lane in the name.
    """
    path = need(run / "layout" / "final.v")
    outputs = output_pins(run)
    text = path.read_text()
    drives, loads = {}, {}
    for statement in text[text.index(");") + 2:].split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "inout", "endmodule")):
            continue
        if statement.startswith("assign"):
            match = re.match(r"^assign\s+(\S+)\s*=\s*(.+)$", statement, re.S)
            if not match:
                fail(f"{path}: can't read {statement[:80]!r}")
            for net in net_names(match.group(2)):
                loads.setdefault(net, []).append(None)
            continue
        match = re.match(r"^([\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: can't read {statement[:80]!r}")
        cell, name = match.group(1), match.group(2).lstrip("\\")
        if name not in names:
            fail(f"{path} has {name}, which {run / 'power' / 'instances.tsv'} lacks")
        if cell not in outputs:
            fail(f"{path}: no Liberty file of the run has the cell {cell}")
        for pin, connection in re.findall(r"\.([\w$]+)\s*\(([^()]*)\)", match.group(3)):
            for net in net_names(connection):
                if pin in outputs[cell]:
                    drives.setdefault(name, []).append(net)
                else:
                    loads.setdefault(net, []).append(name)

    def unit_of(name):
        for unit in UNITS:
            if name.startswith(unit + "."):
                return unit
        return "other"

    # Walk the logic forward to registers, macros and ports, without recursion.
    def is_logic(name):
        return name is not None and classes.get(name, "combinational") == "combinational" and name not in macro_names

    def logic_loads(name):
        return [load for net in drives.get(name, []) for load in loads.get(net, []) if is_logic(load)]

    units = {}
    for start in drives:
        if start in units or not is_logic(start):
            continue
        on_path, stack = {start}, [(start, iter(logic_loads(start)))]
        while stack:
            name, following = stack[-1]
            for load in following:
                if load not in units and load not in on_path:
                    on_path.add(load)
                    stack.append((load, iter(logic_loads(load))))
                    break
            else:
                stack.pop()
                on_path.discard(name)
                found = set()
                for net in drives.get(name, []):
                    for load in loads.get(net, []):
                        if is_logic(load):
                            found |= units.get(load, set())
                        elif load is None or load in macro_names:
                            found.add("other")
                        else:
                            found.add(unit_of(load))
                units[name] = found
    return {name: found.pop() for name, found in units.items() if len(found) == 1 and found <= set(UNITS)}


# GROUPS
def group_of(name, cell, sign_off_class, sheet, macro_names, lanes):
    if cell in sheet:
        return ("macros", cell)
    if sign_off_class == "clock":
        parent = name.rsplit(".u_gate.u_icg", 1)[0]
        if cell.startswith("ICG"):
            if name.endswith(".u_gate.u_icg") and f"{parent}.u_macro" in macro_names:
                return ("clock", "memory clock gates")
            return ("clock", "register clock gates")
        # The tree script names the memories' own buffers clkbuf_macro*.
        if name.startswith("clkbuf_macro"):
            return ("clock", "memory clock buffers")
        return ("clock", "register clock buffers")
    kind = "flip-flops" if sign_off_class == "sequential" else "logic"
    for unit in UNITS:
        if name.startswith(unit + ".") or lanes.get(name) == unit:
            return (unit, kind)
    if PHYSICAL.match(cell):
        return ("rest", "fill, decap and tap cells")
    if name.startswith("spare_"):
        return ("rest", "spare cells")
    return ("rest", kind)


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run grouped by instance.")
    parser.add_argument("run", type=Path, help="sign-off run folder (report.json, power/)")
    parser.add_argument("--limits", type=Path, default=Path("signoff/sloc.limits.toml"),
                        help="the file with the run's [power] macro_mw")
    parser.add_argument("--csv", type=Path, help="also write the groups here")
    args = parser.parse_args()

    figures = report_figures(args.run)
    rows = instance_rows(args.run)
    classes = timer_classes(args.run)
    sheet = sheet_figures(args.limits)
    macro_names = {name for name, cell, _ in rows if cell in sheet}
    if not macro_names:
        fail(f"no instance of {', '.join(sheet)} in the run")
    lanes = lane_logic(args.run, classes, macro_names, {name for name, _, _ in rows})
    if not set(LANES) <= set(lanes.values()):
        fail("no logic cell could be given to one of the lanes")

    # SUMS BY GROUP
    columns = ("internal", "switching", "leakage", "sheet", "total")
    groups, each_macro = {}, []
    recomputed = {f"{part}_power_mw": 0.0 for part in
                  ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro")}
    for name, cell, (internal, switching, leakage, total) in rows:
        sign_off_class = "macro" if cell in sheet else classes.get(name, "combinational")
        figure = sheet.get(cell, 0.0)
        key = group_of(name, cell, sign_off_class, sheet, macro_names, lanes)
        entry = groups.setdefault(key, {"count": 0, **{column: 0.0 for column in columns}})
        entry["count"] += 1
        for column, value in zip(columns, (internal, switching, leakage, figure, total + figure)):
            entry[column] += value
        if cell in sheet:
            each_macro.append((name, cell, internal, switching, leakage, figure, total + figure))
        recomputed["internal_power_mw"] += internal
        recomputed["switching_power_mw"] += switching
        recomputed["leakage_power_mw"] += leakage
        recomputed[f"{sign_off_class}_power_mw"] += total + figure

    # CHECKS AGAINST THE REPORT
    total = sum(entry["total"] for entry in groups.values())
    recomputed = {"power_mw": total, **recomputed}
    faults = []
    for name, value in recomputed.items():
        reported = figures[name]
        if abs(value - reported) > TOLERANCE * max(abs(reported), 0.2):
            faults.append(f"{name} {value:.3f} against the report's {reported:.3f}")
    if faults:
        fail("sums off by more than 0.5%: " + "; ".join(faults))

    # TABLES
    print(f"Power by instance group, run {args.run} (mW; sheet figures from {args.limits})")
    print()
    order = [("macros", cell) for cell in sheet]
    order += [("clock", kind) for kind in ("register clock buffers", "register clock gates",
                                           "memory clock buffers", "memory clock gates")]
    order += [(unit, kind) for unit in UNITS for kind in ("flip-flops", "logic")]
    order += [("rest", kind) for kind in ("flip-flops", "logic", "spare cells", "fill, decap and tap cells")]
    if unplaced := set(groups) - set(order):
        fail(f"groups {sorted(unplaced)} have no place in the table")
    order = [key for key in order if key in groups]
    line = "{:<42} {:>7} {:>9} {:>9} {:>9} {:>8} {:>9}"
    print(line.format("group", "cells", "internal", "switching", "leakage", "sheet", "total"))
    table = []
    for key in order:
        entry = groups[key]
        label = f"{key[0]}: {key[1]}"
        table.append((label, entry["count"], *(entry[column] for column in columns)))
        print(line.format(label, entry["count"], *(f"{entry[column]:.3f}" for column in columns[:3]),
                          f"{entry['sheet']:.1f}", f"{entry['total']:.3f}"))
    count = sum(entry["count"] for entry in groups.values())
    sums = [sum(entry[column] for entry in groups.values()) for column in columns]
    table.append(("all", count, *sums))
    print(line.format("all", count, *(f"{value:.3f}" for value in sums[:3]), f"{sums[3]:.1f}", f"{sums[4]:.3f}"))
    print()

    print("Subtotals")
    subtotal = {
        "macros": sum(entry["total"] for key, entry in groups.items() if key[0] == "macros"),
        "macros, sheet figures": sums[3],
        "macros, Liberty": sum(entry["total"] - entry["sheet"] for key, entry in groups.items() if key[0] == "macros"),
        "clock tree and gates": sum(entry["total"] for key, entry in groups.items() if key[0] == "clock"),
        "lane 0": sum(entry["total"] for key, entry in groups.items() if key[0] == LANES[0]),
        "lane 1": sum(entry["total"] for key, entry in groups.items() if key[0] == LANES[1]),
        "rest": sum(entry["total"] for key, entry in groups.items() if key[0] == "rest"),
        "standard cells": sum(entry["total"] for key, entry in groups.items() if key[0] != "macros"),
    }
    if any(key[0] == RSRP for key in groups):
        subtotal["received power"] = sum(entry["total"] for key, entry in groups.items() if key[0] == RSRP)
    for label, value in subtotal.items():
        print(f"  {label:<26} {value:9.3f}")
    print("  Register clock pins: their internal power sits in the flip-flops' rows (sequential class),")
    print("  not in the clock tree's, which holds the tree cells' own power and their nets' switching.")
    print()

    print("Each macro")
    wide = "{:<46} {:<16} {:>9} {:>9} {:>9} {:>6} {:>8}"
    print(wide.format("instance", "cell", "internal", "switching", "leakage", "sheet", "total"))
    for name, cell, internal, switching, leakage, figure, whole in sorted(each_macro):
        print(wide.format(name, cell, f"{internal:.3f}", f"{switching:.4f}", f"{leakage:.4f}", f"{figure:.1f}", f"{whole:.3f}"))
    print()

    print("Sign-off classes     report.json  these rows")
    for name, value in recomputed.items():
        print(f"  {name:<24} {figures[name]:9.3f} {value:9.3f}")
    print(f"sum check: pass ({total:.3f} mW against power_mw {figures['power_mw']:.3f}, within 0.5%)")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["group", "cells", "internal_mw", "switching_mw", "leakage_mw", "sheet_mw", "total_mw"])
            for label, cells, *values in table:
                writer.writerow([label, cells, *(f"{value:.6f}" for value in values)])
            for name, cell, *values in sorted(each_macro):
                writer.writerow([f"macro: {name}", 1, *(f"{value:.6f}" for value in values)])


if __name__ == "__main__":
    main()
