include = "signoff/mcr_part.limits.toml"
design = "designs/mcr_part.json"

[files]
synth = "build/mcr_part/synth.v"
def = "build/mcr_part/final.def"
gds = "build/mcr_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcr_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcr_part.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.sv"]

# partition ports: registered on both sides, about 60% of the period outside
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"
