# Slice partition sign-off
include = "signoff/gw_slice.limits.toml"
design = "designs/gw_slice.json"

[files]
synth = "build/gw_slice/synth.v"
def = "build/gw_slice/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/gw_slice.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/gw_slice.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gw_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Port budgets of the slice, derived in the plan from the spine's wiring
[[timing.port]]
name = ["hdr_valid", "hdr_last", "hdr_data*", "rw_ready"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["hdr_ready", "rw_valid", "rw_data*", "rw_punt", "rw_reason*", "rw_strip*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["tbl_valid", "tbl_beat*", "tbl_target*", "tbl_index*", "tbl_data*", "mbist_mode", "bist_sel", "bist_clear", "bist_valid", "bist_write", "bist_addr*", "bist_value", "bist_checker"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.220]

[[timing.port]]
name = ["tbl_ready", "bist_idle", "bist_fail*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.250]

[[timing.port]]
name = "rst_n"
modes = ["func", "mbist"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"
