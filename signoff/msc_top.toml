include = "signoff/msc_top.limits.toml"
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
