#!/usr/bin/env python3
"""Write design.json from the RTL folder, so that the file list follows rtl/."""
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
rtl = sorted(str(p.relative_to(root)) for p in (root / "rtl").glob("*.sv"))
tests = ["workload", "boundary", "saturation", "store", "tables",
         "backpressure", "responses", "protocol", "reset", "random", "testmode"]

design = {
    "top": "sloc",
    "files": rtl,
    "inc": [],
    "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
    "reset": {"port": "rst_n", "active": "low", "sync": True},
    "bench": {
        "top": "sloc_tb",
        "files": sorted(str(p.relative_to(root)) for p in (root / "tb").glob("sloc_tb*.sv")),
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "plusargs": [f"+test={name}" for name in tests],
    },
    "spec": "doc/spec.rst",
    "model": "model/sloc_model.py",
    "macros": ["fakeram_256x64", "fakeram_32x46", "fakeram7_256x32"],
    "platform": "asap7",
    "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
    "goal": {"figure": None, "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

text = json.dumps(design, indent=2) + "\n"
target = root / "design.json"
if "--check" in sys.argv:
    if not target.exists() or target.read_text() != text:
        sys.exit("design.json is out of date: run scripts/design_json.py")
else:
    target.write_text(text)
