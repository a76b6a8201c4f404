#!/usr/bin/env python3
"""Write design.json from the RTL folder, so that the file list follows rtl/."""
import argparse
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
tests = ["workload", "boundary", "saturation", "store", "tables",
         "backpressure", "responses", "protocol", "reset", "random", "testmode"]
# The bench takes twelve runs at most, so the received-power revisions' drain
# stop case runs in the project's own bench target (make restop-sim) instead.
restop = "drain_restop"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--check", action="store_true", help="fail when design.json differs from what would be written")
parser.add_argument("--revision", choices=("base", "final", "final-eco", "fast", "lp", "final-lp"), default="base")
parser.add_argument("--root", help="folder whose rtl/ holds a patched revision's sources, relative to the project")
parser.add_argument("--out", help="file to write (default: design.json)")
args = parser.parse_args()

# RUNS OF THE REVISION
# The fast grade is the base's RTL at its own clock. The low-power version is
# the base's RTL with gated memory clocks, held to the base's cases; its
# received-power form carries the page filter and is held to the ECO
# revision's cases.
if args.revision not in ("base", "fast"):
    if not args.root:
        sys.exit(f"--revision {args.revision} needs --root, the folder that holds the patched rtl/")
    sources = root / args.root / "rtl"
    if not sources.is_relative_to(root):
        sys.exit("--root must lie inside the project")
    if args.revision == "lp":
        cases = "tests/cases"
        plusargs = [f"+test={name}" for name in tests + [restop]]
    else:
        if args.revision == "final":
            cases = "tests/cases_final"
        else:
            cases = "tests/cases_eco"
        runs = tests + ["rsrp"]
        plusargs = [f"+test={name} +cases={cases}" for name in runs]
else:
    sources = root / "rtl"
    cases = "tests/cases"
    plusargs = [f"+test={name}" for name in tests + [restop]]

period = 0.833 if args.revision == "fast" else 0.941
sdc = "constraints/fast/func.sdc" if args.revision == "fast" else "constraints/func.sdc"

rtl = sorted(str(p.relative_to(root)) for p in sources.glob("*.sv"))
if not rtl:
    sys.exit(f"no RTL in {sources}")

design = {
    "top": "sloc",
    "files": rtl,
    "inc": [],
    "clocks": [{"port": "clk", "period_ns": period, "target_ns": period}],
    "reset": {"port": "rst_n", "active": "low", "sync": True},
    "bench": {
        "top": "sloc_tb",
        "files": sorted(str(p.relative_to(root)) for p in (root / "tb").glob("sloc_tb*.sv")),
        "inc": [],
        "data": [cases],
        "seconds": 40,
        "plusargs": plusargs,
    },
    "spec": "doc/spec.rst",
    "model": "model/sloc_model.py",
    "macros": ["fakeram_256x64", "fakeram_32x46", "fakeram7_256x32"],
    "platform": "asap7",
    "flow": {"config": "flow/settings.tcl", "sdc": [sdc]},
    "goal": {"figure": None, "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

text = json.dumps(design, indent=2) + "\n"
target = pathlib.Path(args.out) if args.out else root / "design.json"
if args.check:
    if not target.exists() or target.read_text() != text:
        sys.exit("design.json is out of date: run scripts/design_json.py")
else:
    target.write_text(text)
