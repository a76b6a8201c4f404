#!/usr/bin/env python3
"""Map of a routed layout's spare cells: macros dark, logic groups by unit,
buffer groups blue, and cells in use (an input off the group's tie net) green."""
import argparse
import re
import struct
import sys
import zlib

import numpy

COLOURS = {
    "cfg": (230, 120, 30),
    "peer": (200, 40, 40),
    "egress": (160, 60, 200),
    "rsrp": (230, 190, 20),
    "buffer": (40, 110, 230),
    "used": (30, 200, 60),
}


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' and macros' sizes")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    units = die = None
    components = []
    tied = {}
    section = None
    for line in open(args.def_file):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match:
                components.append((words[1], words[2], int(match.group(1)) / units, int(match.group(2)) / units,
                                   match.group(3)))
        elif section == "NETS":
            if words[0] == "-":
                net = words[1]
            for inst, pin in re.findall(r"\(\s*(spare\S*)\s+(\S+)\s*\)", line):
                if pin not in ("Y", "QN", "L", "CLK", "SE", "SI"):
                    tied.setdefault(inst, []).append(net.endswith("_low"))
    if die is None:
        sys.exit("spare map: no DIEAREA in %s" % args.def_file)

    width, height = int(die[0] * args.scale) + 1, int(die[1] * args.scale) + 1
    image = numpy.full((height, width, 3), 235, dtype=numpy.float64)

    def box(x0, y0, x1, y1, colour, grow=0):
        left = max(0, int(x0 * args.scale) - grow)
        right = min(width, int(x1 * args.scale) + 1 + grow)
        top = max(0, height - int(y1 * args.scale) - 1 - grow)
        bottom = min(height, height - int(y0 * args.scale) + grow)
        image[top:bottom, left:right] = colour

    spares = 0
    for name, cell, x, y, orient in components:
        if cell not in sizes:
            continue
        w, h = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if name.startswith("spare"):
            continue
        if w > 5 and h > 5:
            box(x, y, x + w, y + h, (90, 90, 90))
    def in_use(name):
        return name in tied and not all(tied[name])

    # Cells in use last, so that their neighbours do not cover them
    for name, cell, x, y, orient in sorted(components, key=lambda entry: in_use(entry[0])):
        if not name.startswith("spare") or cell not in sizes:
            continue
        spares += 1
        unit = name.split("_")[1]
        colour = COLOURS.get(unit, COLOURS["buffer"])
        if in_use(name):
            colour = COLOURS["used"]
        w, h = sizes[cell]
        box(x, y, x + w, y + h, colour, grow=2)
    if not spares:
        sys.exit("spare map: no spare cells in %s" % args.def_file)
    write_png(args.out, image)
    print("spare map: %d spare cells, %s" % (spares, args.out))


if __name__ == "__main__":
    main()
