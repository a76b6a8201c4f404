#!/usr/bin/env python3
"""Pin shapes of a DEF against the committed pin reference, so that no pin moves."""
import argparse
import sys


def read_pins(def_file):
    pins = {}
    die = None
    in_pins = False
    current = None
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                die = " ".join(words[1:-1])
            if words[0] == "PINS":
                in_pins = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "PINS":
                break
            if not in_pins:
                continue
            if words[0] == "-":
                current = words[1]
                pins[current] = []
            # Layer, shape and placement lines describe the pin's geometry
            for keyword in ("LAYER", "PLACED", "FIXED", "RECT", "PORT"):
                if keyword in words and current is not None:
                    start = words.index(keyword)
                    pins[current].append(" ".join(words[start:]).rstrip(" ;"))
                    break
    if die is None:
        sys.exit(f"{def_file}: no DIEAREA")
    if not pins:
        sys.exit(f"{def_file}: no PINS section")
    return die, pins


def write_reference(path, die, pins):
    with open(path, "w") as handle:
        handle.write("# Written by scripts/check_pins.py --write from the routed base layout; do not edit\n")
        handle.write(f"DIEAREA {die}\n")
        for name in sorted(pins):
            handle.write(f"{name} | {' | '.join(pins[name])}\n")


def read_reference(path):
    die = None
    pins = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            if line.startswith("DIEAREA "):
                die = line[len("DIEAREA "):].strip()
                continue
            parts = [part.strip() for part in line.split("|")]
            pins[parts[0]] = parts[1:]
    return die, pins


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--reference", required=True)
parser.add_argument("--write", action="store_true", help="write the reference from this DEF")
args = parser.parse_args()

die, pins = read_pins(args.def_file)
if args.write:
    write_reference(args.reference, die, pins)
    print(f"wrote {len(pins)} pins to {args.reference}")
    sys.exit(0)

reference_die, reference = read_reference(args.reference)
problems = []
if reference_die != die:
    problems.append(f"die area {die} differs from {reference_die}")
for name in sorted(set(reference) | set(pins)):
    if name not in pins:
        problems.append(f"{name}: missing")
    elif name not in reference:
        problems.append(f"{name}: not in the reference")
    elif pins[name] != reference[name]:
        problems.append(f"{name}: {' | '.join(pins[name])} against {' | '.join(reference[name])}")
for problem in problems[:20]:
    print(problem)
print(f"{len(pins)} pins, {len(problems)} differences")
if problems:
    print("pin check: fail")
    sys.exit(1)
print("pin check: pass")
