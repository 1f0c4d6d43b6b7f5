include = "signoff/knot_msr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/knot_msr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/knot_msr/base/6_final.odb"
gds = "build/flow/results/asap7/knot_msr/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low"
