include = "signoff/mesolite_spr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/mesolite_spr/1_synth.v"
def = "build/mesolite_spr/6_final.def"
gds = "build/mesolite_spr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains are stitched by location after global placement"

[power]
workload = "test=workload"
