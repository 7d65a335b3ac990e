include = ["signoff/msc_top.limits.toml", "signoff/msc_top.power.toml"]
design = "designs/msc_top.json"
patience = 3

[files]
synth = "build/msc_top/synth/msc_top.v"
def = "build/msc_top/final.def"
gds = "build/msc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/msc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "msc_part"
lef = "build/msc_part/views/msc_part.lef"
lib = { slow = "build/msc_part/views/msc_part_slow.lib", fast = "build/msc_part/views/msc_part_fast.lib" }

# Scan and reset ports; the functional ports' budgets are the locked entries above this one.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan"
