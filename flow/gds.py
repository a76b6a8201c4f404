"""Stream a routed DEF to GDS, with the cells' own layouts as instances."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    for path in args.lef + args.gds + [args.def_file, args.tech]:
        if not os.path.isfile(path):
            sys.exit(f"gds: missing input {path}")

    # The technology's own LEF list is relative to the DEF's folder, so the
    # files are named here with absolute paths. Without the technology LEF the
    # DEF's vias would be dropped with only a warning.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Cells from the LEF are emptied and then filled from the cell layouts, so
    # that each instance keeps the drawn cell, not its abstract.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # CHECKS
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} has no layout and stays a black box")
            else:
                print(f"gds: {cell.name} has no layout")
                errors += 1
    # Every via that the DEF's wires use must have come through as a cell.
    keywords = {"N", "S", "E", "W", "FN", "FS", "FE", "FW", "NEW", "RECT", "MASK", "VIRTUAL", "DO", "BY", "STEP"}
    with open(args.def_file) as text:
        used = {name for name in re.findall(r"\) ([A-Za-z_]\w*)", text.read()) if name not in keywords}
    cells = {cell.name for cell in merged.each_cell()}
    for name in sorted(used):
        if "VIA_" + name not in cells:
            print(f"gds: via {name} of the DEF has no layout")
            errors += 1

    # Without timestamps the same DEF always streams to the same bytes.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    merged.write(args.output, save)
    print(f"gds: wrote {args.output} with {sum(1 for _ in merged.each_cell())} cells")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
