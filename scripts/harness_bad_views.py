#!/usr/bin/env python3
"""Copies of the views with one change each, for the harness check's negative cases and trials."""
import argparse
import os
import re
import sys


def link_views(source, target):
    os.makedirs(target, exist_ok=True)
    for name in os.listdir(source):
        path = os.path.join(source, name)
        if os.path.isfile(path) and name.startswith("sloc"):
            link = os.path.join(target, name)
            if os.path.lexists(link):
                os.remove(link)
            os.symlink(os.path.abspath(path), link)


def drop_arc(text, pin, timing_type):
    """The Liberty text without the timing group of the given type on the pin."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"no pin {pin} in the model")
    found = re.compile(r"\n( *)timing\(\) \{").finditer(text, start)
    for match in found:
        if text.rfind('pin("', 0, match.start()) != start:
            break
        indent = match.group(1)
        end = text.find(f"\n{indent}}}", match.end())
        group = text[match.start():end + len(indent) + 2]
        if re.search(rf"timing_type : {timing_type};", group):
            return text[:match.start()] + text[end + len(indent) + 2:]
    sys.exit(f"pin {pin} has no {timing_type} arc")


def fill_m7(text, margin):
    """The abstract with its M7 obstructions replaced by one over the core."""
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    lines = text.split("\n")
    output = []
    section = layer = None
    replaced = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            section = "obs"
        elif words[:1] == ["PIN"]:
            section = "pin"
        if words[:1] == ["LAYER"]:
            layer = words[1]
            output.append(line)
            if section == "obs" and layer == "M7":
                output.append(f"     RECT {margin:.3f} {margin:.3f} {width - margin:.3f} {height - margin:.3f} ;")
            continue
        if section == "obs" and layer == "M7" and words[:1] == ["RECT"]:
            replaced += 1
            continue
        output.append(line)
    if replaced == 0:
        sys.exit("no M7 obstructions in the abstract")
    return "\n".join(output), replaced


def rule_width(text, layer, width):
    """The abstract with a design rule width on the obstructions of one layer."""
    lines = text.split("\n")
    section = None
    changed = 0
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["OBS"]:
            section = "obs"
        if section == "obs" and words == ["LAYER", layer, ";"]:
            lines[number] = line.replace(f"{layer} ;", f"{layer} DESIGNRULEWIDTH {width} ;")
            changed += 1
    if changed == 0:
        sys.exit(f"no obstructions on {layer} in the abstract")
    return "\n".join(lines)


def open_band(text, layer, low, high):
    """The abstract with a band across the whole block cut out of one layer's obstructions."""
    output = []
    section = current = None
    cut = 0
    for line in text.split("\n"):
        words = line.split()
        if words[:1] == ["OBS"]:
            section = "obs"
        elif words[:1] == ["PIN"]:
            section = "pin"
        if words[:1] == ["LAYER"]:
            current = words[1]
        if section == "obs" and current == layer and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            if y0 < high and y1 > low:
                indent = line[:len(line) - len(line.lstrip())]
                if y0 < low:
                    output.append(f"{indent}RECT {x0:.3f} {y0:.3f} {x1:.3f} {low:.3f} ;")
                if y1 > high:
                    output.append(f"{indent}RECT {x0:.3f} {high:.3f} {x1:.3f} {y1:.3f} ;")
                cut += 1
                continue
        output.append(line)
    if cut == 0:
        sys.exit(f"no obstructions on {layer} between {low} and {high} um")
    return "\n".join(output), cut


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the good views")
    parser.add_argument("--out", required=True, help="folder of the copy, the other views linked")
    parser.add_argument("--drop-arc", nargs=3, metavar=("LIBERTY", "PIN", "TYPE"))
    parser.add_argument("--fill-m7", type=float, metavar="MARGIN", help="core margin in um")
    parser.add_argument("--rule-width", nargs=2, metavar=("LAYER", "WIDTH"))
    parser.add_argument("--open-band", nargs=3, metavar=("LAYER", "LOW", "HIGH"),
                        help="heights in um of a band to open across the block")
    args = parser.parse_args()

    link_views(args.views, args.out)
    if args.drop_arc:
        name, pin, timing_type = args.drop_arc
        text = open(os.path.join(args.views, name)).read()
        target = os.path.join(args.out, name)
        os.remove(target)
        with open(target, "w") as handle:
            handle.write(drop_arc(text, pin, timing_type))
        print(f"{target}: {timing_type} arc of {pin} removed")
    if args.fill_m7 is not None:
        text = open(os.path.join(args.views, "sloc.lef")).read()
        filled, replaced = fill_m7(text, args.fill_m7)
        target = os.path.join(args.out, "sloc.lef")
        os.remove(target)
        with open(target, "w") as handle:
            handle.write(filled)
        print(f"{target}: {replaced} M7 obstructions replaced by one over the core")
    if args.rule_width:
        layer, width = args.rule_width
        text = open(os.path.join(args.views, "sloc.lef")).read()
        target = os.path.join(args.out, "sloc.lef")
        os.remove(target)
        with open(target, "w") as handle:
            handle.write(rule_width(text, layer, width))
        print(f"{target}: obstructions on {layer} given a design rule width of {width} um")
    if args.open_band:
        layer, low, high = args.open_band
        text = open(os.path.join(args.views, "sloc.lef")).read()
        opened, cut = open_band(text, layer, float(low), float(high))
        target = os.path.join(args.out, "sloc.lef")
        os.remove(target)
        with open(target, "w") as handle:
            handle.write(opened)
        print(f"{target}: {cut} obstructions on {layer} opened from {low} to {high} um across the block")


if __name__ == "__main__":
    main()
