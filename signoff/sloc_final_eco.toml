include = "signoff/sloc.limits.toml"
name = "sloc-final-eco"
design = "build/final_eco/design.json"
patience = 3

[vars]
layout = "build/final_eco/pnr"
final_layout = "build/final/pnr"

[files]
synth = "build/final_eco/synth/sloc.v"
def = "$layout/12_final.def"
gds = "$layout/12_final.gds"

[frozen]
start = "$final_layout/12_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change of the final revision: base_layers because the page filter is built from the final layout's spare cells with no cell added, moved or resized and the fill kept; pins, pin_order and outline because the ECO revision replaces the final one in the same top with the same abstract"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"
