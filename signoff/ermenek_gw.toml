# Top-level sign-off
include = "signoff/ermenek_gw.limits.toml"
design = "design.json"

[files]
synth = "build/ermenek_gw/synth.v"
def = "build/ermenek_gw/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/ermenek_gw.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ermenek_gw.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ermenek_gw.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "gw_slice"
lef = "build/gw_slice/views/gw_slice.lef"
lib = { slow = "build/gw_slice/views/gw_slice_slow.lib", typical = "build/gw_slice/views/gw_slice_typical.lib", fast = "build/gw_slice/views/gw_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's scan flops are swapped in after the floorplan and stitched after the first placement"
