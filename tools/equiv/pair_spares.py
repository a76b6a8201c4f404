#!/usr/bin/env python3
import argparse
import re
import sys


def read_registers(path):
    instances = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 3 and fields[1] == "kept":
                instances[fields[0]] = fields[2]
    return instances


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist with each named spare flip-flop given the instance name "
                    "that synthesis gives the RTL register it holds.")
    parser.add_argument("netlist")
    parser.add_argument("--registers", required=True, help="registers.tsv of the synthesis")
    parser.add_argument("--pair", action="append", required=True, metavar="SPARE=REGISTER")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    instances = read_registers(args.registers)
    with open(args.netlist) as handle:
        text = handle.read()

    for pair in args.pair:
        spare, _, register = pair.partition("=")
        if register not in instances:
            sys.exit(f"pair_spares: {register} is not a kept register of the synthesis")
        name = "\\" + instances[register] + " "
        if re.search(r"(?m)^\s*\S+\s+" + re.escape(name), text):
            sys.exit(f"pair_spares: the netlist already has an instance {name.strip()}")

        # Instances are named on their cell's line, followed by the pin list.
        pattern = re.compile(r"(?m)^(\s*\S+\s+)" + re.escape(spare) + r"(\s*\()")
        text, count = pattern.subn(lambda match: match.group(1) + name + match.group(2), text)
        if count != 1:
            sys.exit(f"pair_spares: {count} instances named {spare}, expected one")
        print(f"{spare} -> {name.strip()}")

    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
