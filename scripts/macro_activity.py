#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

ENTRY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    sys.exit(f"macro activity: {message}")


def need(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path


def read_activity(run):
    """{pin or port: (toggles per second, share of time at 1)} as the power run annotated it."""
    path = need(run / "activity" / "activity.tcl")
    activity, applied = {}, False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith('set "::so::activity('):
                match = ENTRY.match(line)
                if not match:
                    fail(f"{path} line {number} can't be read: {line[:80]}")
                try:
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path} line {number}: rate or duty is not a number")
            elif line.startswith("foreach"):
                applied = True
    # The file ends with the loop that applies the figures; without it, it was cut short.
    if not applied:
        fail(f"{path} ends before the loop that applies it")
    return activity


def main():
    parser = argparse.ArgumentParser(description="Clock and enable activity of each memory macro in a sign-off power run.")
    parser.add_argument("run", type=Path, help="sign-off run folder (activity/, power/)")
    parser.add_argument("--limits", type=Path, default=Path("signoff/sloc.limits.toml"),
                        help="the file with the run's [power] macro_mw")
    parser.add_argument("--clock", default="clk", help="the clock port")
    parser.add_argument("--csv", type=Path, help="also write the table here")
    args = parser.parse_args()

    try:
        sheet = tomllib.loads(need(args.limits).read_text())["power"]["macro_mw"]
    except (KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"{args.limits} has no readable [power] macro_mw ({error})")

    # MACROS AND THEIR POWER IN THE RUN
    table = need(args.run / "power" / "instances.tsv")
    macros = {}
    with open(table) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{table} line {number} has {len(fields)} columns, not 6")
            if fields[1] in sheet:
                try:
                    macros[fields[0]] = (fields[1], float(fields[2]) * 1e3)
                except ValueError:
                    fail(f"{table} line {number}: internal power is not a number")
    if not macros:
        fail(f"no instance of {', '.join(sheet)} in {table}")

    # ACTIVITY
    activity = read_activity(args.run)
    if args.clock not in activity or activity[args.clock][0] <= 0:
        fail(f"the clock port {args.clock} has no activity")
    cycles_per_second = activity[args.clock][0] / 2
    missing = [f"{name}.{pin}" for name in macros for pin in ("clk", "ce_in") if f"{name}.{pin}" not in activity]
    if missing:
        fail(f"{len(missing)} macro pins have no activity: {', '.join(missing[:4])}")

    rows = []
    for name, (cell, internal) in sorted(macros.items()):
        clock_rate, _ = activity[f"{name}.clk"]
        enable_rate, enable_share = activity[f"{name}.ce_in"]
        toggles = clock_rate / cycles_per_second
        rows.append((name, cell, toggles, toggles / 2, enable_share, enable_rate / cycles_per_second,
                     internal, sheet[cell], sheet[cell] * enable_share))

    # TABLE
    print(f"Memory macro activity, run {args.run}: {args.clock} at {1e9 / cycles_per_second:.4g} ns, "
          f"sheet figures from {args.limits}")
    print()
    line = "{:<46} {:<16} {:>8} {:>8} {:>8} {:>8} {:>9} {:>6} {:>9}"
    print(line.format("macro", "cell", "clk", "edges", "ce_in", "ce_in", "internal", "sheet", "estimate"))
    print(line.format("", "", "tgl/cyc", "share", "share", "tgl/cyc", "mW (run)", "mW", "mW"))
    for name, cell, toggles, edges, share, enable_toggles, internal, figure, estimate in rows:
        print(line.format(name, cell, f"{toggles:.4f}", f"{edges:.4f}", f"{share:.4f}", f"{enable_toggles:.4f}",
                          f"{internal:.3f}", f"{figure:.1f}", f"{estimate:.3f}"))
    print()
    for cell in sheet:
        kind = [row for row in rows if row[1] == cell]
        if kind:
            print(f"{cell:<18} {len(kind):2d} macros  sheet {sum(row[7] for row in kind):6.1f} mW  "
                  f"estimate {sum(row[8] for row in kind):7.3f} mW  internal (run) {sum(row[6] for row in kind):7.3f} mW")
    print(f"{'all':<18} {len(rows):2d} macros  sheet {sum(row[7] for row in rows):6.1f} mW  "
          f"estimate {sum(row[8] for row in rows):7.3f} mW  internal (run) {sum(row[6] for row in rows):7.3f} mW")
    print()
    print("The estimate is the sheet figure times the ce_in share, our own figure: the sign-off adds the")
    print("whole sheet figure to every macro. Edges share is the clock pin's rising edges per clock cycle.")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["macro", "cell", "clk_toggles_per_cycle", "clock_edges_share", "ce_in_share",
                             "ce_in_toggles_per_cycle", "internal_mw", "sheet_mw", "estimate_mw"])
            for row in rows:
                writer.writerow([*row[:2], *(f"{value:.6f}" for value in row[2:])])


if __name__ == "__main__":
    main()
