#!/usr/bin/env python3
"""Write the wrapper that times and routes the block's views in a small top."""
import argparse
import re
import sys

FLOP = "DFFHQNx1_ASAP7_75t_R"
STATIC_PORTS = ("scan_en", "test_mode")


def block_ports(netlist, module):
    text = open(netlist).read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(module), text)
    if not start:
        sys.exit(f"{netlist}: no module {module}")
    end = text.find("endmodule", start.end())
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text[start.end():end], re.M):
        for name in names.split(","):
            name = name.strip()
            width = int(msb) - int(lsb) + 1 if msb else 0
            ports.append((direction, name, width))
    if not ports:
        sys.exit(f"{netlist}: no ports in module {module}")
    return ports


def bits(name, width):
    if width == 0:
        return [(name, name)]
    return [(f"{name}[{bit}]", f"{name}_{bit}") for bit in range(width)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the block's Verilog view")
    parser.add_argument("--module", default="sloc")
    parser.add_argument("--top", default="sloc_harness")
    parser.add_argument("--bus", type=int, default=32, help="nets that cross the block on M7")
    parser.add_argument("--cross", type=int, default=32,
                        help="nets west to east and as many south to north, on any layer")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    ports = block_ports(args.netlist, args.module)
    names = {name for _, name, _ in ports}
    for needed in ("clk",) + STATIC_PORTS:
        if needed not in names:
            sys.exit(f"{args.netlist}: {args.module} has no port {needed}")

    lines = [f"module {args.top} (clk, scan_en, test_mode);",
             " input clk;", " input scan_en;", " input test_mode;", ""]
    for _, name, width in ports:
        if name in ("clk",) + STATIC_PORTS:
            continue
        lines.append(f" wire {f'[{width - 1}:0] ' if width else ''}{name};")
    lines.append(f" wire [{args.bus - 1}:0] bus;")
    if args.cross > 0:
        lines.append(f" wire [{args.cross - 1}:0] west_east;")
        lines.append(f" wire [{args.cross - 1}:0] south_north;")
    lines.append("")

    # BLOCK
    connections = [f"  .{name}({name})" for _, name, _ in ports]
    lines.append(f" {args.module} u_{args.module} (")
    lines.append(",\n".join(connections))
    lines.append(" );")
    lines.append("")

    # PORT REGISTERS
    # A register that drives an input toggles (D from its own QN).
    for direction, name, width in ports:
        if name in ("clk",) + STATIC_PORTS:
            continue
        for net, label in bits(name, width):
            if direction == "input":
                lines.append(f" {FLOP} drive_{label} (.CLK(clk), .D({net}), .QN({net}));")
            else:
                lines.append(f" {FLOP} sample_{label} (.CLK(clk), .D({net}), .QN());")
    lines.append("")

    # BUS OVER THE BLOCK
    for bit in range(args.bus):
        lines.append(f" {FLOP} bus_south_{bit} (.CLK(clk), .D(bus[{bit}]), .QN(bus[{bit}]));")
        lines.append(f" {FLOP} bus_north_{bit} (.CLK(clk), .D(bus[{bit}]), .QN());")
    lines.append("")

    # NETS ACROSS THE BLOCK
    for net, source, sink in (("west_east", "west", "east"), ("south_north", "south", "north")):
        for bit in range(args.cross):
            lines.append(f" {FLOP} from_{source}_{bit} (.CLK(clk), .D({net}[{bit}]), .QN({net}[{bit}]));")
            lines.append(f" {FLOP} to_{sink}_{bit} (.CLK(clk), .D({net}[{bit}]), .QN());")
    lines.append("endmodule")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    inputs = sum(max(width, 1) for direction, name, width in ports
                 if direction == "input" and name not in ("clk",) + STATIC_PORTS)
    outputs = sum(max(width, 1) for direction, _, width in ports if direction == "output")
    print(f"wrapper {args.top}: {inputs} input and {outputs} output registers, {args.bus} bus nets, "
          f"{2 * args.cross} nets across the block")


if __name__ == "__main__":
    main()
