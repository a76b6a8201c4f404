#!/usr/bin/env python3
"""Write one SDC file with the project's sourced files inlined.

A line 'source [file join $VAR NAME]' is replaced by the text of NAME in the
folder that --var VAR=FOLDER gives, recursively; other lines, the source of
/opt/signoff/sdc.tcl among them, are kept.  A sourced file that is missing is an
error.
"""
import argparse
import pathlib
import re
import sys

SOURCE = re.compile(r"^\s*source \[file join \$(\w+) (\S+)\]\s*$")


def inline(path, folders, depth=0):
    if depth > 8:
        sys.exit(f"inline_sdc: sources nested too deep at {path}")
    lines = []
    for line in path.read_text().splitlines():
        match = SOURCE.match(line)
        if match and match.group(1) in folders:
            name = folders[match.group(1)] / match.group(2)
            if not name.is_file():
                sys.exit(f"inline_sdc: {path}: {name} is missing")
            lines.append(f"# inlined from {name}")
            lines.extend(inline(name, folders, depth + 1))
        else:
            lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", type=pathlib.Path)
    parser.add_argument("--var", action="append", default=[], help="VAR=FOLDER")
    parser.add_argument("-o", "--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    folders = {}
    for item in args.var:
        name, _, folder = item.partition("=")
        if not folder:
            sys.exit(f"inline_sdc: --var {item}: give VAR=FOLDER")
        folders[name] = pathlib.Path(folder)
    text = [f"# Written by scripts/inline_sdc.py from {args.sdc}; do not edit."]
    text += inline(args.sdc, folders)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
