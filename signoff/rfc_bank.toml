include = "signoff/rfc_bank.limits.toml"
design = "designs/rfc_bank.json"

[files]
synth = "build/flow/rfc_bank/synth.v"
def = "build/flow/rfc_bank/final.def"
gds = "build/flow/rfc_bank/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/rfc_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfc_bank/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan and chains are stitched after the first placement"
