include = "signoff/mesolite_spr.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/mesolite_spr"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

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
reason = "scan flops are swapped in after the floorplan; the eight chains are stitched by location after global placement and again in clock-tree order after the tree"

[power]
workload = "test=workload,seed=1"

# Release 1.3's own goals beside the locked limits: setup margin and power at the workload
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "power_mw"
max = 123.5

[[allow]]
what = "unread_input"
names = ["req_data[112]", "req_data[113]", "req_data[114]", "req_data[115]", "req_data[116]", "req_data[117]"]
reason = "bits 117 to 112 of the request packet are ignored by the interface's packet layout"
