include = "signoff/msc_part.limits.toml"
design = "designs/msc_part.json"

# make passes its own build folder. The start copy is timed with layout = "start".
[vars]
build = "build"
layout = "eco"

[files]
synth = "$build/msc_part/synth/msc_part.v"
def = "$build/metal_eco/msc_part/$layout.def"

# The start is the level's final DEF. The rehearsal routes its nets on M2 to M4, so the layers above are held too.
[frozen]
start = "$build/msc_part/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
layers = ["V4", "M5", "V5", "M6"]
reason = "a metal-only ECO rehearsed on the signed-off partition: two spare inverters of one group leave their tie net and are joined in series into one signal net, so the logic gains an inverter pair and no cell is added, removed, moved or resized"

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
