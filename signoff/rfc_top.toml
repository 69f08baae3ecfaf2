include = "signoff/rfc_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/rfc_top/synth.v"
def = "build/flow/rfc_top/final.def"
gds = "build/flow/rfc_top/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "rfc_bank"
lef = "build/flow/rfc_bank/views/rfc_bank.lef"
gds = "build/flow/rfc_bank/final.gds"
lib = { slow = "build/flow/rfc_bank/views/rfc_bank_SS.lib", typical = "build/flow/rfc_bank/views/rfc_bank_TT.lib", fast = "build/flow/rfc_bank/views/rfc_bank_FF.lib" }

[[macro]]
name = "rfc_xbar"
lef = "build/flow/rfc_xbar/views/rfc_xbar.lef"
gds = "build/flow/rfc_xbar/final.gds"
lib = { slow = "build/flow/rfc_xbar/views/rfc_xbar_SS.lib", typical = "build/flow/rfc_xbar/views/rfc_xbar_TT.lib", fast = "build/flow/rfc_xbar/views/rfc_xbar_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rfc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfc_top/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan and the top's own chains are stitched after the first placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset input, asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
reason = "the hclk side samples its own reset through two flops before it releases a new register set"

# hresetn is released on an hclk edge, so it has the AHB budget
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.25]

# test ports carry no functional data in the functional mode and take the core ports' budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[power]
workload = "test=workload"
from_ns = "hit_window_start_ns"
to_ns = "hit_window_end_ns"
