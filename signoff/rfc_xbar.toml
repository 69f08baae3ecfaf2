include = "signoff/rfc_xbar.limits.toml"
design = "designs/rfc_xbar.json"

[files]
synth = "build/flow/rfc_xbar/synth.v"
def = "build/flow/rfc_xbar/final.def"
gds = "build/flow/rfc_xbar/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rfc_xbar/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfc_xbar/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan and chains are stitched after the first placement"
