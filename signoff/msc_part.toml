include = "signoff/msc_part.limits.toml"
design = "designs/msc_part.json"

[files]
synth = "build/msc_part/synth/msc_part.v"
def = "build/msc_part/final.def"
gds = "build/msc_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/msc_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msc_part.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Partition edges are registered on both sides; 700 ps of each cycle belongs to the top.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan"
