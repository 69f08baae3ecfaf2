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

# the first contract: the launching level has 25% of the period, the capturing level 30%,
# counted from the mean clock arrival at the port registers
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
