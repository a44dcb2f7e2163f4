include = "signoff/mcr_top.limits.toml"
design = "design.json"
patience = 4

[vars]
partition = "build/mcr_top/partition"

[files]
synth = "build/mcr_top/synth.v"
def = "build/mcr_top/final.def"
gds = "build/mcr_top/final.gds"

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
lef = "$partition/mcr_part.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/mcr_part_ss.lib", typical = "$partition/mcr_part_tt.lib", fast = "$partition/mcr_part_ff.lib" }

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

# bumps on a staggered 32.4 um array, VDD and VSS alternating along each row and each over a strap of its own
# net, so that a supply's bumps stand 64.8 um apart along a row and rows 32.4 um apart. Each 16 um pad feeds its
# M9 strap at three points, 6 um apart.
[power]
sources.VDD = [["M9", 18.36, 4.8], ["M9", 18.36, 10.8], ["M9", 18.36, 16.8], ["M9", 83.16, 4.8], ["M9", 83.16, 10.8],
  ["M9", 83.16, 16.8], ["M9", 147.96, 4.8], ["M9", 147.96, 10.8], ["M9", 147.96, 16.8], ["M9", 212.76, 4.8],
  ["M9", 212.76, 10.8], ["M9", 212.76, 16.8], ["M9", 277.56, 4.8], ["M9", 277.56, 10.8], ["M9", 277.56, 16.8],
  ["M9", 342.36, 4.8], ["M9", 342.36, 10.8], ["M9", 342.36, 16.8], ["M9", 407.16, 4.8], ["M9", 407.16, 10.8],
  ["M9", 407.16, 16.8], ["M9", 471.96, 4.8], ["M9", 471.96, 10.8], ["M9", 471.96, 16.8], ["M9", 536.76, 4.8],
  ["M9", 536.76, 10.8], ["M9", 536.76, 16.8], ["M9", 601.56, 4.8], ["M9", 601.56, 10.8], ["M9", 601.56, 16.8],
  ["M9", 61.56, 37.2], ["M9", 61.56, 43.2], ["M9", 61.56, 49.2], ["M9", 126.36, 37.2], ["M9", 126.36, 43.2],
  ["M9", 126.36, 49.2], ["M9", 191.16, 37.2], ["M9", 191.16, 43.2], ["M9", 191.16, 49.2], ["M9", 255.96, 37.2],
  ["M9", 255.96, 43.2], ["M9", 255.96, 49.2], ["M9", 320.76, 37.2], ["M9", 320.76, 43.2], ["M9", 320.76, 49.2],
  ["M9", 385.56, 37.2], ["M9", 385.56, 43.2], ["M9", 385.56, 49.2], ["M9", 450.36, 37.2], ["M9", 450.36, 43.2],
  ["M9", 450.36, 49.2], ["M9", 515.16, 37.2], ["M9", 515.16, 43.2], ["M9", 515.16, 49.2], ["M9", 579.96, 37.2],
  ["M9", 579.96, 43.2], ["M9", 579.96, 49.2], ["M9", 18.36, 69.6], ["M9", 18.36, 75.6], ["M9", 18.36, 81.6],
  ["M9", 83.16, 69.6], ["M9", 83.16, 75.6], ["M9", 83.16, 81.6], ["M9", 147.96, 69.6], ["M9", 147.96, 75.6],
  ["M9", 147.96, 81.6], ["M9", 212.76, 69.6], ["M9", 212.76, 75.6], ["M9", 212.76, 81.6], ["M9", 277.56, 69.6],
  ["M9", 277.56, 75.6], ["M9", 277.56, 81.6], ["M9", 342.36, 69.6], ["M9", 342.36, 75.6], ["M9", 342.36, 81.6],
  ["M9", 407.16, 69.6], ["M9", 407.16, 75.6], ["M9", 407.16, 81.6], ["M9", 471.96, 69.6], ["M9", 471.96, 75.6],
  ["M9", 471.96, 81.6], ["M9", 536.76, 69.6], ["M9", 536.76, 75.6], ["M9", 536.76, 81.6], ["M9", 601.56, 69.6],
  ["M9", 601.56, 75.6], ["M9", 601.56, 81.6], ["M9", 61.56, 102], ["M9", 61.56, 108], ["M9", 61.56, 114],
  ["M9", 126.36, 102], ["M9", 126.36, 108], ["M9", 126.36, 114], ["M9", 191.16, 102], ["M9", 191.16, 108],
  ["M9", 191.16, 114], ["M9", 255.96, 102], ["M9", 255.96, 108], ["M9", 255.96, 114], ["M9", 320.76, 102],
  ["M9", 320.76, 108], ["M9", 320.76, 114], ["M9", 385.56, 102], ["M9", 385.56, 108], ["M9", 385.56, 114],
  ["M9", 450.36, 102], ["M9", 450.36, 108], ["M9", 450.36, 114], ["M9", 515.16, 102], ["M9", 515.16, 108],
  ["M9", 515.16, 114], ["M9", 579.96, 102], ["M9", 579.96, 108], ["M9", 579.96, 114], ["M9", 18.36, 134.4],
  ["M9", 18.36, 140.4], ["M9", 18.36, 146.4], ["M9", 83.16, 134.4], ["M9", 83.16, 140.4], ["M9", 83.16, 146.4],
  ["M9", 147.96, 134.4], ["M9", 147.96, 140.4], ["M9", 147.96, 146.4], ["M9", 212.76, 134.4], ["M9", 212.76, 140.4],
  ["M9", 212.76, 146.4], ["M9", 277.56, 134.4], ["M9", 277.56, 140.4], ["M9", 277.56, 146.4], ["M9", 342.36, 134.4],
  ["M9", 342.36, 140.4], ["M9", 342.36, 146.4], ["M9", 407.16, 134.4], ["M9", 407.16, 140.4], ["M9", 407.16, 146.4],
  ["M9", 471.96, 134.4], ["M9", 471.96, 140.4], ["M9", 471.96, 146.4], ["M9", 536.76, 134.4], ["M9", 536.76, 140.4],
  ["M9", 536.76, 146.4], ["M9", 601.56, 134.4], ["M9", 601.56, 140.4], ["M9", 601.56, 146.4], ["M9", 61.56, 166.8],
  ["M9", 61.56, 172.8], ["M9", 61.56, 178.8], ["M9", 126.36, 166.8], ["M9", 126.36, 172.8], ["M9", 126.36, 178.8],
  ["M9", 191.16, 166.8], ["M9", 191.16, 172.8], ["M9", 191.16, 178.8], ["M9", 255.96, 166.8], ["M9", 255.96, 172.8],
  ["M9", 255.96, 178.8], ["M9", 320.76, 166.8], ["M9", 320.76, 172.8], ["M9", 320.76, 178.8], ["M9", 385.56, 166.8],
  ["M9", 385.56, 172.8], ["M9", 385.56, 178.8], ["M9", 450.36, 166.8], ["M9", 450.36, 172.8], ["M9", 450.36, 178.8],
  ["M9", 515.16, 166.8], ["M9", 515.16, 172.8], ["M9", 515.16, 178.8], ["M9", 579.96, 166.8], ["M9", 579.96, 172.8],
  ["M9", 579.96, 178.8], ["M9", 18.36, 199.2], ["M9", 18.36, 205.2], ["M9", 18.36, 211.2], ["M9", 83.16, 199.2],
  ["M9", 83.16, 205.2], ["M9", 83.16, 211.2], ["M9", 147.96, 199.2], ["M9", 147.96, 205.2], ["M9", 147.96, 211.2],
  ["M9", 212.76, 199.2], ["M9", 212.76, 205.2], ["M9", 212.76, 211.2], ["M9", 277.56, 199.2], ["M9", 277.56, 205.2],
  ["M9", 277.56, 211.2], ["M9", 342.36, 199.2], ["M9", 342.36, 205.2], ["M9", 342.36, 211.2], ["M9", 407.16, 199.2],
  ["M9", 407.16, 205.2], ["M9", 407.16, 211.2], ["M9", 471.96, 199.2], ["M9", 471.96, 205.2], ["M9", 471.96, 211.2],
  ["M9", 536.76, 199.2], ["M9", 536.76, 205.2], ["M9", 536.76, 211.2], ["M9", 601.56, 199.2], ["M9", 601.56, 205.2],
  ["M9", 601.56, 211.2], ["M9", 61.56, 231.6], ["M9", 61.56, 237.6], ["M9", 61.56, 243.6], ["M9", 126.36, 231.6],
  ["M9", 126.36, 237.6], ["M9", 126.36, 243.6], ["M9", 191.16, 231.6], ["M9", 191.16, 237.6], ["M9", 191.16, 243.6],
  ["M9", 255.96, 231.6], ["M9", 255.96, 237.6], ["M9", 255.96, 243.6], ["M9", 320.76, 231.6], ["M9", 320.76, 237.6],
  ["M9", 320.76, 243.6], ["M9", 385.56, 231.6], ["M9", 385.56, 237.6], ["M9", 385.56, 243.6], ["M9", 450.36, 231.6],
  ["M9", 450.36, 237.6], ["M9", 450.36, 243.6], ["M9", 515.16, 231.6], ["M9", 515.16, 237.6], ["M9", 515.16, 243.6],
  ["M9", 579.96, 231.6], ["M9", 579.96, 237.6], ["M9", 579.96, 243.6], ["M9", 18.36, 264], ["M9", 18.36, 270],
  ["M9", 18.36, 276], ["M9", 83.16, 264], ["M9", 83.16, 270], ["M9", 83.16, 276], ["M9", 147.96, 264],
  ["M9", 147.96, 270], ["M9", 147.96, 276], ["M9", 212.76, 264], ["M9", 212.76, 270], ["M9", 212.76, 276],
  ["M9", 277.56, 264], ["M9", 277.56, 270], ["M9", 277.56, 276], ["M9", 342.36, 264], ["M9", 342.36, 270],
  ["M9", 342.36, 276], ["M9", 407.16, 264], ["M9", 407.16, 270], ["M9", 407.16, 276], ["M9", 471.96, 264],
  ["M9", 471.96, 270], ["M9", 471.96, 276], ["M9", 536.76, 264], ["M9", 536.76, 270], ["M9", 536.76, 276],
  ["M9", 601.56, 264], ["M9", 601.56, 270], ["M9", 601.56, 276], ["M9", 61.56, 296.4], ["M9", 61.56, 302.4],
  ["M9", 61.56, 308.4], ["M9", 126.36, 296.4], ["M9", 126.36, 302.4], ["M9", 126.36, 308.4], ["M9", 191.16, 296.4],
  ["M9", 191.16, 302.4], ["M9", 191.16, 308.4], ["M9", 255.96, 296.4], ["M9", 255.96, 302.4], ["M9", 255.96, 308.4],
  ["M9", 320.76, 296.4], ["M9", 320.76, 302.4], ["M9", 320.76, 308.4], ["M9", 385.56, 296.4], ["M9", 385.56, 302.4],
  ["M9", 385.56, 308.4], ["M9", 450.36, 296.4], ["M9", 450.36, 302.4], ["M9", 450.36, 308.4], ["M9", 515.16, 296.4],
  ["M9", 515.16, 302.4], ["M9", 515.16, 308.4], ["M9", 579.96, 296.4], ["M9", 579.96, 302.4], ["M9", 579.96, 308.4]]
sources.VSS = [["M9", 50.76, 4.8], ["M9", 50.76, 10.8], ["M9", 50.76, 16.8], ["M9", 115.56, 4.8],
  ["M9", 115.56, 10.8], ["M9", 115.56, 16.8], ["M9", 180.36, 4.8], ["M9", 180.36, 10.8], ["M9", 180.36, 16.8],
  ["M9", 245.16, 4.8], ["M9", 245.16, 10.8], ["M9", 245.16, 16.8], ["M9", 309.96, 4.8], ["M9", 309.96, 10.8],
  ["M9", 309.96, 16.8], ["M9", 374.76, 4.8], ["M9", 374.76, 10.8], ["M9", 374.76, 16.8], ["M9", 439.56, 4.8],
  ["M9", 439.56, 10.8], ["M9", 439.56, 16.8], ["M9", 504.36, 4.8], ["M9", 504.36, 10.8], ["M9", 504.36, 16.8],
  ["M9", 569.16, 4.8], ["M9", 569.16, 10.8], ["M9", 569.16, 16.8], ["M9", 29.16, 37.2], ["M9", 29.16, 43.2],
  ["M9", 29.16, 49.2], ["M9", 93.96, 37.2], ["M9", 93.96, 43.2], ["M9", 93.96, 49.2], ["M9", 158.76, 37.2],
  ["M9", 158.76, 43.2], ["M9", 158.76, 49.2], ["M9", 223.56, 37.2], ["M9", 223.56, 43.2], ["M9", 223.56, 49.2],
  ["M9", 288.36, 37.2], ["M9", 288.36, 43.2], ["M9", 288.36, 49.2], ["M9", 353.16, 37.2], ["M9", 353.16, 43.2],
  ["M9", 353.16, 49.2], ["M9", 417.96, 37.2], ["M9", 417.96, 43.2], ["M9", 417.96, 49.2], ["M9", 482.76, 37.2],
  ["M9", 482.76, 43.2], ["M9", 482.76, 49.2], ["M9", 547.56, 37.2], ["M9", 547.56, 43.2], ["M9", 547.56, 49.2],
  ["M9", 612.36, 37.2], ["M9", 612.36, 43.2], ["M9", 612.36, 49.2], ["M9", 50.76, 69.6], ["M9", 50.76, 75.6],
  ["M9", 50.76, 81.6], ["M9", 115.56, 69.6], ["M9", 115.56, 75.6], ["M9", 115.56, 81.6], ["M9", 180.36, 69.6],
  ["M9", 180.36, 75.6], ["M9", 180.36, 81.6], ["M9", 245.16, 69.6], ["M9", 245.16, 75.6], ["M9", 245.16, 81.6],
  ["M9", 309.96, 69.6], ["M9", 309.96, 75.6], ["M9", 309.96, 81.6], ["M9", 374.76, 69.6], ["M9", 374.76, 75.6],
  ["M9", 374.76, 81.6], ["M9", 439.56, 69.6], ["M9", 439.56, 75.6], ["M9", 439.56, 81.6], ["M9", 504.36, 69.6],
  ["M9", 504.36, 75.6], ["M9", 504.36, 81.6], ["M9", 569.16, 69.6], ["M9", 569.16, 75.6], ["M9", 569.16, 81.6],
  ["M9", 29.16, 102], ["M9", 29.16, 108], ["M9", 29.16, 114], ["M9", 93.96, 102], ["M9", 93.96, 108],
  ["M9", 93.96, 114], ["M9", 158.76, 102], ["M9", 158.76, 108], ["M9", 158.76, 114], ["M9", 223.56, 102],
  ["M9", 223.56, 108], ["M9", 223.56, 114], ["M9", 288.36, 102], ["M9", 288.36, 108], ["M9", 288.36, 114],
  ["M9", 353.16, 102], ["M9", 353.16, 108], ["M9", 353.16, 114], ["M9", 417.96, 102], ["M9", 417.96, 108],
  ["M9", 417.96, 114], ["M9", 482.76, 102], ["M9", 482.76, 108], ["M9", 482.76, 114], ["M9", 547.56, 102],
  ["M9", 547.56, 108], ["M9", 547.56, 114], ["M9", 612.36, 102], ["M9", 612.36, 108], ["M9", 612.36, 114],
  ["M9", 50.76, 134.4], ["M9", 50.76, 140.4], ["M9", 50.76, 146.4], ["M9", 115.56, 134.4], ["M9", 115.56, 140.4],
  ["M9", 115.56, 146.4], ["M9", 180.36, 134.4], ["M9", 180.36, 140.4], ["M9", 180.36, 146.4], ["M9", 245.16, 134.4],
  ["M9", 245.16, 140.4], ["M9", 245.16, 146.4], ["M9", 309.96, 134.4], ["M9", 309.96, 140.4], ["M9", 309.96, 146.4],
  ["M9", 374.76, 134.4], ["M9", 374.76, 140.4], ["M9", 374.76, 146.4], ["M9", 439.56, 134.4], ["M9", 439.56, 140.4],
  ["M9", 439.56, 146.4], ["M9", 504.36, 134.4], ["M9", 504.36, 140.4], ["M9", 504.36, 146.4], ["M9", 569.16, 134.4],
  ["M9", 569.16, 140.4], ["M9", 569.16, 146.4], ["M9", 29.16, 166.8], ["M9", 29.16, 172.8], ["M9", 29.16, 178.8],
  ["M9", 93.96, 166.8], ["M9", 93.96, 172.8], ["M9", 93.96, 178.8], ["M9", 158.76, 166.8], ["M9", 158.76, 172.8],
  ["M9", 158.76, 178.8], ["M9", 223.56, 166.8], ["M9", 223.56, 172.8], ["M9", 223.56, 178.8], ["M9", 288.36, 166.8],
  ["M9", 288.36, 172.8], ["M9", 288.36, 178.8], ["M9", 353.16, 166.8], ["M9", 353.16, 172.8], ["M9", 353.16, 178.8],
  ["M9", 417.96, 166.8], ["M9", 417.96, 172.8], ["M9", 417.96, 178.8], ["M9", 482.76, 166.8], ["M9", 482.76, 172.8],
  ["M9", 482.76, 178.8], ["M9", 547.56, 166.8], ["M9", 547.56, 172.8], ["M9", 547.56, 178.8], ["M9", 612.36, 166.8],
  ["M9", 612.36, 172.8], ["M9", 612.36, 178.8], ["M9", 50.76, 199.2], ["M9", 50.76, 205.2], ["M9", 50.76, 211.2],
  ["M9", 115.56, 199.2], ["M9", 115.56, 205.2], ["M9", 115.56, 211.2], ["M9", 180.36, 199.2], ["M9", 180.36, 205.2],
  ["M9", 180.36, 211.2], ["M9", 245.16, 199.2], ["M9", 245.16, 205.2], ["M9", 245.16, 211.2], ["M9", 309.96, 199.2],
  ["M9", 309.96, 205.2], ["M9", 309.96, 211.2], ["M9", 374.76, 199.2], ["M9", 374.76, 205.2], ["M9", 374.76, 211.2],
  ["M9", 439.56, 199.2], ["M9", 439.56, 205.2], ["M9", 439.56, 211.2], ["M9", 504.36, 199.2], ["M9", 504.36, 205.2],
  ["M9", 504.36, 211.2], ["M9", 569.16, 199.2], ["M9", 569.16, 205.2], ["M9", 569.16, 211.2], ["M9", 29.16, 231.6],
  ["M9", 29.16, 237.6], ["M9", 29.16, 243.6], ["M9", 93.96, 231.6], ["M9", 93.96, 237.6], ["M9", 93.96, 243.6],
  ["M9", 158.76, 231.6], ["M9", 158.76, 237.6], ["M9", 158.76, 243.6], ["M9", 223.56, 231.6], ["M9", 223.56, 237.6],
  ["M9", 223.56, 243.6], ["M9", 288.36, 231.6], ["M9", 288.36, 237.6], ["M9", 288.36, 243.6], ["M9", 353.16, 231.6],
  ["M9", 353.16, 237.6], ["M9", 353.16, 243.6], ["M9", 417.96, 231.6], ["M9", 417.96, 237.6], ["M9", 417.96, 243.6],
  ["M9", 482.76, 231.6], ["M9", 482.76, 237.6], ["M9", 482.76, 243.6], ["M9", 547.56, 231.6], ["M9", 547.56, 237.6],
  ["M9", 547.56, 243.6], ["M9", 612.36, 231.6], ["M9", 612.36, 237.6], ["M9", 612.36, 243.6], ["M9", 50.76, 264],
  ["M9", 50.76, 270], ["M9", 50.76, 276], ["M9", 115.56, 264], ["M9", 115.56, 270], ["M9", 115.56, 276],
  ["M9", 180.36, 264], ["M9", 180.36, 270], ["M9", 180.36, 276], ["M9", 245.16, 264], ["M9", 245.16, 270],
  ["M9", 245.16, 276], ["M9", 309.96, 264], ["M9", 309.96, 270], ["M9", 309.96, 276], ["M9", 374.76, 264],
  ["M9", 374.76, 270], ["M9", 374.76, 276], ["M9", 439.56, 264], ["M9", 439.56, 270], ["M9", 439.56, 276],
  ["M9", 504.36, 264], ["M9", 504.36, 270], ["M9", 504.36, 276], ["M9", 569.16, 264], ["M9", 569.16, 270],
  ["M9", 569.16, 276], ["M9", 29.16, 296.4], ["M9", 29.16, 302.4], ["M9", 29.16, 308.4], ["M9", 93.96, 296.4],
  ["M9", 93.96, 302.4], ["M9", 93.96, 308.4], ["M9", 158.76, 296.4], ["M9", 158.76, 302.4], ["M9", 158.76, 308.4],
  ["M9", 223.56, 296.4], ["M9", 223.56, 302.4], ["M9", 223.56, 308.4], ["M9", 288.36, 296.4], ["M9", 288.36, 302.4],
  ["M9", 288.36, 308.4], ["M9", 353.16, 296.4], ["M9", 353.16, 302.4], ["M9", 353.16, 308.4], ["M9", 417.96, 296.4],
  ["M9", 417.96, 302.4], ["M9", 417.96, 308.4], ["M9", 482.76, 296.4], ["M9", 482.76, 302.4], ["M9", 482.76, 308.4],
  ["M9", 547.56, 296.4], ["M9", 547.56, 302.4], ["M9", 547.56, 308.4], ["M9", 612.36, 296.4], ["M9", 612.36, 302.4],
  ["M9", 612.36, 308.4]]
