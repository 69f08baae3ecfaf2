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

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]"]
reason = "every read fetches one 32-byte line, so the read address is line-aligned and its five low bits are 0"

[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot"]
reason = "every read is one INCR beat of 32 bytes with ARCACHE 0011 and ARPROT 000, so these fields are fixed by the interface"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "only word transfers are supported, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is taken when HTRANS[1] is 1, NONSEQ and SEQ alike, and IDLE and BUSY both get the zero-wait OKAY"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "every read has ARLEN 0, so each beat is the last of its burst"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]"]
reason = "OKAY and EXOKAY are taken alike as good data, and SLVERR and DECERR alike as an error, so only RRESP[1] is decoded"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset input, asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request_toggle", "u_cfg_cdc.status_request", "u_ahb_regs.register_reset_n"]
reason = "request toggles of the register-set and status handshakes, and the AHB side's registered reset, each sampled on clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.ack_toggle", "u_cfg_cdc.status_ack", "u_cfg_cdc.set_valid", "rst_cdc_n"]
reason = "acknowledge toggles, the flag that the core side holds a set and the core side's reset, each sampled on hclk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held_pic_width", "u_cfg_cdc.held_pic_height", "u_cfg_cdc.held_pitch", "u_cfg_cdc.held_ref_base", "u_cfg_cdc.held_quota", "u_cfg_cdc.held_mask", "u_cfg_cdc.held_flush"]
reason = "held copy of the set and the flush command, which change only while no request is in flight, or in a reset of both domains once the core side can take no set, and are taken on clk when the synchronized request toggle differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.snapshot_occupancy", "u_cfg_cdc.snapshot_error"]
reason = "status snapshot, written on clk only when a status request arrives and taken on hclk after the synchronized acknowledge returns"

# hresetn is the AHB logic's synchronous reset and is timed against hclk, so it gets no entry;
# the register set and the crossing take it one hclk edge later from u_ahb_regs.register_reset_n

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
# the sources are the power grid stage's bump points, written by scripts/power_sources.py (make power-sources)
sources.VDD = [
  ["M9", 34.400, 14.600], ["M9", 34.400, 21.600], ["M9", 34.400, 28.600], ["M9", 34.400, 57.800],
  ["M9", 34.400, 64.800], ["M9", 34.400, 71.800], ["M9", 34.400, 101.000], ["M9", 34.400, 108.000],
  ["M9", 34.400, 115.000], ["M9", 34.400, 144.200], ["M9", 34.400, 151.200], ["M9", 34.400, 158.200],
  ["M9", 34.400, 187.400], ["M9", 34.400, 194.400], ["M9", 34.400, 201.400], ["M9", 34.400, 230.600],
  ["M9", 34.400, 237.600], ["M9", 34.400, 244.600], ["M9", 34.400, 273.800], ["M9", 34.400, 280.800],
  ["M9", 34.400, 287.800], ["M9", 34.400, 317.000], ["M9", 34.400, 324.000], ["M9", 34.400, 331.000],
  ["M9", 77.600, 14.600], ["M9", 77.600, 21.600], ["M9", 77.600, 28.600], ["M9", 77.600, 57.800],
  ["M9", 77.600, 64.800], ["M9", 77.600, 71.800], ["M9", 77.600, 101.000], ["M9", 77.600, 108.000],
  ["M9", 77.600, 115.000], ["M9", 77.600, 144.200], ["M9", 77.600, 151.200], ["M9", 77.600, 158.200],
  ["M9", 77.600, 187.400], ["M9", 77.600, 194.400], ["M9", 77.600, 201.400], ["M9", 77.600, 230.600],
  ["M9", 77.600, 237.600], ["M9", 77.600, 244.600], ["M9", 77.600, 273.800], ["M9", 77.600, 280.800],
  ["M9", 77.600, 287.800], ["M9", 77.600, 317.000], ["M9", 77.600, 324.000], ["M9", 77.600, 331.000],
  ["M9", 120.800, 14.600], ["M9", 120.800, 21.600], ["M9", 120.800, 28.600], ["M9", 120.800, 57.800],
  ["M9", 120.800, 64.800], ["M9", 120.800, 71.800], ["M9", 120.800, 101.000], ["M9", 120.800, 108.000],
  ["M9", 120.800, 115.000], ["M9", 120.800, 144.200], ["M9", 120.800, 151.200], ["M9", 120.800, 158.200],
  ["M9", 120.800, 187.400], ["M9", 120.800, 194.400], ["M9", 120.800, 201.400], ["M9", 120.800, 230.600],
  ["M9", 120.800, 237.600], ["M9", 120.800, 244.600], ["M9", 120.800, 273.800], ["M9", 120.800, 280.800],
  ["M9", 120.800, 287.800], ["M9", 120.800, 317.000], ["M9", 120.800, 324.000], ["M9", 120.800, 331.000],
  ["M9", 164.000, 14.600], ["M9", 164.000, 21.600], ["M9", 164.000, 28.600], ["M9", 164.000, 57.800],
  ["M9", 164.000, 64.800], ["M9", 164.000, 71.800], ["M9", 164.000, 101.000], ["M9", 164.000, 108.000],
  ["M9", 164.000, 115.000], ["M9", 164.000, 144.200], ["M9", 164.000, 151.200], ["M9", 164.000, 158.200],
  ["M9", 164.000, 187.400], ["M9", 164.000, 194.400], ["M9", 164.000, 201.400], ["M9", 164.000, 230.600],
  ["M9", 164.000, 237.600], ["M9", 164.000, 244.600], ["M9", 164.000, 273.800], ["M9", 164.000, 280.800],
  ["M9", 164.000, 287.800], ["M9", 164.000, 317.000], ["M9", 164.000, 324.000], ["M9", 164.000, 331.000],
  ["M9", 207.200, 14.600], ["M9", 207.200, 21.600], ["M9", 207.200, 28.600], ["M9", 207.200, 57.800],
  ["M9", 207.200, 64.800], ["M9", 207.200, 71.800], ["M9", 207.200, 101.000], ["M9", 207.200, 108.000],
  ["M9", 207.200, 115.000], ["M9", 207.200, 144.200], ["M9", 207.200, 151.200], ["M9", 207.200, 158.200],
  ["M9", 207.200, 187.400], ["M9", 207.200, 194.400], ["M9", 207.200, 201.400], ["M9", 207.200, 230.600],
  ["M9", 207.200, 237.600], ["M9", 207.200, 244.600], ["M9", 207.200, 273.800], ["M9", 207.200, 280.800],
  ["M9", 207.200, 287.800], ["M9", 207.200, 317.000], ["M9", 207.200, 324.000], ["M9", 207.200, 331.000],
  ["M9", 250.400, 14.600], ["M9", 250.400, 21.600], ["M9", 250.400, 28.600], ["M9", 250.400, 57.800],
  ["M9", 250.400, 64.800], ["M9", 250.400, 71.800], ["M9", 250.400, 101.000], ["M9", 250.400, 108.000],
  ["M9", 250.400, 115.000], ["M9", 250.400, 144.200], ["M9", 250.400, 151.200], ["M9", 250.400, 158.200],
  ["M9", 250.400, 187.400], ["M9", 250.400, 194.400], ["M9", 250.400, 201.400], ["M9", 250.400, 230.600],
  ["M9", 250.400, 237.600], ["M9", 250.400, 244.600], ["M9", 250.400, 273.800], ["M9", 250.400, 280.800],
  ["M9", 250.400, 287.800], ["M9", 250.400, 317.000], ["M9", 250.400, 324.000], ["M9", 250.400, 331.000],
  ["M9", 293.600, 14.600], ["M9", 293.600, 21.600], ["M9", 293.600, 28.600], ["M9", 293.600, 57.800],
  ["M9", 293.600, 64.800], ["M9", 293.600, 71.800], ["M9", 293.600, 101.000], ["M9", 293.600, 108.000],
  ["M9", 293.600, 115.000], ["M9", 293.600, 144.200], ["M9", 293.600, 151.200], ["M9", 293.600, 158.200],
  ["M9", 293.600, 187.400], ["M9", 293.600, 194.400], ["M9", 293.600, 201.400], ["M9", 293.600, 230.600],
  ["M9", 293.600, 237.600], ["M9", 293.600, 244.600], ["M9", 293.600, 273.800], ["M9", 293.600, 280.800],
  ["M9", 293.600, 287.800], ["M9", 293.600, 317.000], ["M9", 293.600, 324.000], ["M9", 293.600, 331.000],
  ["M9", 336.800, 14.600], ["M9", 336.800, 21.600], ["M9", 336.800, 28.600], ["M9", 336.800, 57.800],
  ["M9", 336.800, 64.800], ["M9", 336.800, 71.800], ["M9", 336.800, 101.000], ["M9", 336.800, 108.000],
  ["M9", 336.800, 115.000], ["M9", 336.800, 144.200], ["M9", 336.800, 151.200], ["M9", 336.800, 158.200],
  ["M9", 336.800, 187.400], ["M9", 336.800, 194.400], ["M9", 336.800, 201.400], ["M9", 336.800, 230.600],
  ["M9", 336.800, 237.600], ["M9", 336.800, 244.600], ["M9", 336.800, 273.800], ["M9", 336.800, 280.800],
  ["M9", 336.800, 287.800], ["M9", 336.800, 317.000], ["M9", 336.800, 324.000], ["M9", 336.800, 331.000],
]
sources.VSS = [
  ["M9", 23.600, 36.200], ["M9", 23.600, 43.200], ["M9", 23.600, 50.200], ["M9", 23.600, 79.400],
  ["M9", 23.600, 86.400], ["M9", 23.600, 93.400], ["M9", 23.600, 122.600], ["M9", 23.600, 129.600],
  ["M9", 23.600, 136.600], ["M9", 23.600, 165.800], ["M9", 23.600, 172.800], ["M9", 23.600, 179.800],
  ["M9", 23.600, 209.000], ["M9", 23.600, 216.000], ["M9", 23.600, 223.000], ["M9", 23.600, 252.200],
  ["M9", 23.600, 259.200], ["M9", 23.600, 266.200], ["M9", 23.600, 295.400], ["M9", 23.600, 302.400],
  ["M9", 23.600, 309.400], ["M9", 23.600, 338.600], ["M9", 23.600, 345.600], ["M9", 23.600, 352.600],
  ["M9", 66.800, 36.200], ["M9", 66.800, 43.200], ["M9", 66.800, 50.200], ["M9", 66.800, 79.400],
  ["M9", 66.800, 86.400], ["M9", 66.800, 93.400], ["M9", 66.800, 122.600], ["M9", 66.800, 129.600],
  ["M9", 66.800, 136.600], ["M9", 66.800, 165.800], ["M9", 66.800, 172.800], ["M9", 66.800, 179.800],
  ["M9", 66.800, 209.000], ["M9", 66.800, 216.000], ["M9", 66.800, 223.000], ["M9", 66.800, 252.200],
  ["M9", 66.800, 259.200], ["M9", 66.800, 266.200], ["M9", 66.800, 295.400], ["M9", 66.800, 302.400],
  ["M9", 66.800, 309.400], ["M9", 66.800, 338.600], ["M9", 66.800, 345.600], ["M9", 66.800, 352.600],
  ["M9", 110.000, 36.200], ["M9", 110.000, 43.200], ["M9", 110.000, 50.200], ["M9", 110.000, 79.400],
  ["M9", 110.000, 86.400], ["M9", 110.000, 93.400], ["M9", 110.000, 122.600], ["M9", 110.000, 129.600],
  ["M9", 110.000, 136.600], ["M9", 110.000, 165.800], ["M9", 110.000, 172.800], ["M9", 110.000, 179.800],
  ["M9", 110.000, 209.000], ["M9", 110.000, 216.000], ["M9", 110.000, 223.000], ["M9", 110.000, 252.200],
  ["M9", 110.000, 259.200], ["M9", 110.000, 266.200], ["M9", 110.000, 295.400], ["M9", 110.000, 302.400],
  ["M9", 110.000, 309.400], ["M9", 110.000, 338.600], ["M9", 110.000, 345.600], ["M9", 110.000, 352.600],
  ["M9", 153.200, 36.200], ["M9", 153.200, 43.200], ["M9", 153.200, 50.200], ["M9", 153.200, 79.400],
  ["M9", 153.200, 86.400], ["M9", 153.200, 93.400], ["M9", 153.200, 122.600], ["M9", 153.200, 129.600],
  ["M9", 153.200, 136.600], ["M9", 153.200, 165.800], ["M9", 153.200, 172.800], ["M9", 153.200, 179.800],
  ["M9", 153.200, 209.000], ["M9", 153.200, 216.000], ["M9", 153.200, 223.000], ["M9", 153.200, 252.200],
  ["M9", 153.200, 259.200], ["M9", 153.200, 266.200], ["M9", 153.200, 295.400], ["M9", 153.200, 302.400],
  ["M9", 153.200, 309.400], ["M9", 153.200, 338.600], ["M9", 153.200, 345.600], ["M9", 153.200, 352.600],
  ["M9", 196.400, 36.200], ["M9", 196.400, 43.200], ["M9", 196.400, 50.200], ["M9", 196.400, 79.400],
  ["M9", 196.400, 86.400], ["M9", 196.400, 93.400], ["M9", 196.400, 122.600], ["M9", 196.400, 129.600],
  ["M9", 196.400, 136.600], ["M9", 196.400, 165.800], ["M9", 196.400, 172.800], ["M9", 196.400, 179.800],
  ["M9", 196.400, 209.000], ["M9", 196.400, 216.000], ["M9", 196.400, 223.000], ["M9", 196.400, 252.200],
  ["M9", 196.400, 259.200], ["M9", 196.400, 266.200], ["M9", 196.400, 295.400], ["M9", 196.400, 302.400],
  ["M9", 196.400, 309.400], ["M9", 196.400, 338.600], ["M9", 196.400, 345.600], ["M9", 196.400, 352.600],
  ["M9", 239.600, 36.200], ["M9", 239.600, 43.200], ["M9", 239.600, 50.200], ["M9", 239.600, 79.400],
  ["M9", 239.600, 86.400], ["M9", 239.600, 93.400], ["M9", 239.600, 122.600], ["M9", 239.600, 129.600],
  ["M9", 239.600, 136.600], ["M9", 239.600, 165.800], ["M9", 239.600, 172.800], ["M9", 239.600, 179.800],
  ["M9", 239.600, 209.000], ["M9", 239.600, 216.000], ["M9", 239.600, 223.000], ["M9", 239.600, 252.200],
  ["M9", 239.600, 259.200], ["M9", 239.600, 266.200], ["M9", 239.600, 295.400], ["M9", 239.600, 302.400],
  ["M9", 239.600, 309.400], ["M9", 239.600, 338.600], ["M9", 239.600, 345.600], ["M9", 239.600, 352.600],
  ["M9", 282.800, 36.200], ["M9", 282.800, 43.200], ["M9", 282.800, 50.200], ["M9", 282.800, 79.400],
  ["M9", 282.800, 86.400], ["M9", 282.800, 93.400], ["M9", 282.800, 122.600], ["M9", 282.800, 129.600],
  ["M9", 282.800, 136.600], ["M9", 282.800, 165.800], ["M9", 282.800, 172.800], ["M9", 282.800, 179.800],
  ["M9", 282.800, 209.000], ["M9", 282.800, 216.000], ["M9", 282.800, 223.000], ["M9", 282.800, 252.200],
  ["M9", 282.800, 259.200], ["M9", 282.800, 266.200], ["M9", 282.800, 295.400], ["M9", 282.800, 302.400],
  ["M9", 282.800, 309.400], ["M9", 282.800, 338.600], ["M9", 282.800, 345.600], ["M9", 282.800, 352.600],
  ["M9", 326.000, 36.200], ["M9", 326.000, 43.200], ["M9", 326.000, 50.200], ["M9", 326.000, 79.400],
  ["M9", 326.000, 86.400], ["M9", 326.000, 93.400], ["M9", 326.000, 122.600], ["M9", 326.000, 129.600],
  ["M9", 326.000, 136.600], ["M9", 326.000, 165.800], ["M9", 326.000, 172.800], ["M9", 326.000, 179.800],
  ["M9", 326.000, 209.000], ["M9", 326.000, 216.000], ["M9", 326.000, 223.000], ["M9", 326.000, 252.200],
  ["M9", 326.000, 259.200], ["M9", 326.000, 266.200], ["M9", 326.000, 295.400], ["M9", 326.000, 302.400],
  ["M9", 326.000, 309.400], ["M9", 326.000, 338.600], ["M9", 326.000, 345.600], ["M9", 326.000, 352.600],
]
