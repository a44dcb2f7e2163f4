include = "signoff/mcr_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mcr_top/synth.v"
def = "build/mcr_top/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/mcr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcr_top.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.sv"]

[[macro]]
name = "mcr_part"
lef = "build/mcr_top/views/mcr_part.lef"
lib = { slow = "build/mcr_top/views/mcr_part_ss.lib", typical = "build/mcr_top/views/mcr_part_tt.lib", fast = "build/mcr_top/views/mcr_part_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains are stitched after placement"

# bus handshake between hclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_control.acknowledge", "u_control.core_in_reset"]
reason = "request, acknowledge and the core's reset state of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_index", "u_ahb.request_write", "u_ahb.request_wdata", "u_ahb.request_table_address", "u_ahb.request_table_wdata", "u_control.response_rdata", "u_control.response_error"]
reason = "held data of the handshake, stable while the request or acknowledge that qualifies it is high"

[[allow]]
what = "unread_input"
names = ["ing_desc[0]", "ing_desc[1]", "ing_desc[2]", "ing_desc[3]", "ing_desc[4]", "ing_desc[5]", "ing_desc[6]", "ing_desc[7]", "ing_desc[8]", "ing_desc[9]", "ing_desc[10]", "ing_desc[11]", "ing_desc[12]", "ing_desc[13]", "ing_desc[14]", "ing_desc[15]", "ing_desc[16]", "ing_desc[17]", "ing_desc[18]", "ing_desc[19]", "ing_desc[20]", "ing_desc[21]", "ing_desc[22]", "ing_desc[23]", "ing_desc[24]"]
reason = "descriptor bits 24 to 0 are reserved and not read"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are answered alike, so only htrans[1] tells a transfer from IDLE and BUSY"
