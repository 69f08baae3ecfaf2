include = "signoff/rfc_xbar.limits.toml"
design = "designs/rfc_xbar.json"

[files]
synth = "build/flow/rfc_xbar/synth.v"
def = "build/flow/rfc_xbar/final.def"
gds = "build/flow/rfc_xbar/final.gds"

# the banks' SRAMs, for the cluster testbench that tests the crossbar where it stands
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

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

# the core ports face the cluster's 375 ps outside budget and the top's short wire to the west edge
[[timing.port]]
name = "core*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core*"
modes = ["shift"]
input_ns = [0.0, 2.025]
output_ns = [0.0, 2.025]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# the reset synchronizer's output gates the core handshakes with no register stage, so the
# top's flop and wire get 35% of the period
[[timing.port]]
name = "rst_sync_n"
modes = ["func", "shift"]
input_pct = [0.0, 35.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# the first contract for the bank ports and the controls
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
