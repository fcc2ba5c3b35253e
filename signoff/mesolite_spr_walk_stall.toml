include = "signoff/mesolite_spr.limits.toml"
design = "$layout/design.json"
patience = 3

[vars]
start = "build/mesolite_spr"
layout = "build/walk_stall"
eco = "build/walk_stall/src"
final = "build/walk_stall/7_final"

[files]
synth = "$layout/1_synth.v"
def = "$final.def"
gds = "$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["$eco/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["$eco/tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location; the ECO's new flops join the nearest chain"

[power]
workload = "test=workload,seed=1"

[[allow]]
what = "unread_input"
names = ["req_data[112]", "req_data[113]", "req_data[114]", "req_data[115]", "req_data[116]", "req_data[117]"]
reason = "bits 117 to 112 of the request packet are ignored by the interface's packet layout"

# The release 1.1 database as make rebuilds it is the start. The new flops join the clock tree,
# and the removed cells are the release's gates of the changed cones, which the netlist patch
# swept once its new cones drove the changed points. The list is written by
# make eco-frozen-except from the netlist patch's record. The patch resizes no start cell.
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "walk_state.stall_count*", "walk_state.stall_waiting*", "walk_state.walk_stalled*", "_057060_",
  "_057065_", "_057068_", "_057070_", "_057090_", "_057259_", "_057260_", "_057262_", "_057264_",
  "_057265_", "_057269_", "_057270_", "_057272_", "_057273_", "_057274_", "_057275_", "_057276_",
  "_057278_", "_057279_", "_057280_", "_057281_", "_057282_", "_057283_", "_057284_", "_079438_",
  "_081036_", "_081037_", "_081038_", "_081039_", "_081040_", "_081041_", "_081042_", "_081043_",
  "_081044_", "_081045_", "_081046_", "_081047_", "_081048_", "_081049_", "_081050_", "_081051_",
  "_081052_", "_081053_", "_081054_", "_081055_", "_081056_", "_081057_", "_081058_", "_081060_",
  "_081061_", "_081062_", "_081063_", "_081064_", "_081065_", "_081066_", "_081067_", "_081068_",
  "_081069_", "_081070_", "_081071_", "_081072_", "_081073_", "_081074_", "_081075_", "_081076_",
  "_081077_", "_081078_", "_081079_", "_081080_", "_081081_", "_081082_", "_081083_", "_081084_",
  "_081085_", "_081086_", "_081087_", "_081088_", "_081089_", "_081090_", "_081091_", "_081093_",
  "_081094_", "_081095_", "_081096_", "_081097_", "_081098_", "_081099_", "_081100_", "_081101_",
  "_081102_", "_081103_", "_081104_", "_081105_", "_081106_", "_081107_", "_081108_", "_081109_",
  "_081110_", "_081111_", "_081113_", "_081114_", "_081115_", "_081116_", "_081120_", "_081121_",
  "_081123_", "_081125_", "_081127_", "_081129_", "_081131_", "_081133_", "_081134_", "_081135_",
  "_081136_", "_081137_", "_081138_", "_081656_", "_081657_", "_081658_", "_081659_", "_081660_",
  "_081661_", "_081662_", "_081663_", "_081669_", "_081670_", "_081671_", "_081673_", "hold244869",
  "hold244910", "hold246503", "hold247019", "hold349482", "rebuffer18840", "rebuffer18841",
  "rebuffer206464", "rebuffer32268", "rebuffer5299", "rebuffer5321", "remap204080", "remap204081",
  "remap204277", "remap214766", "remap214769", "remap219692", "remap219791", "remap29368",
  "remap29698", "remap29721"
]
reason = "walk_state.stall_count*, stall_waiting and walk_stalled are the ECO's new flops on existing clock leaves; the other names are release 1.1 gates of the 90 changed cones, removed by the netlist patch"

[[goal]]
figure = "cells_added"
max = 775

[[goal]]
figure = "cells_moved"
max = 0
