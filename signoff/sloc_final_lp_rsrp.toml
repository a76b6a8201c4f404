include = "signoff/sloc_final_lp.limits.toml"
name = "sloc-final-lp-rsrp"
design = "build/final_lp/design.json"
patience = 3

[vars]
layout = "build/final_lp/pnr"
base_layout = "build/pnr"

[files]
synth = "build/final_lp/synth/sloc.v"
def = "$layout/12_final.def"
gds = "$layout/12_final.gds"

[frozen]
start = "$base_layout/12_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the low-power version of the received-power revision keeps the base's outline and every pin shape; macros are placed by the same script"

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

# The project's estimate with the received-power unit measuring: the power
# check alone, on the rsrp run in place of the workload.
[power]
workload = "+test=rsrp +cases=tests/cases_eco"
