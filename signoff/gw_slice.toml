# Slice partition sign-off
include = "signoff/gw_slice.limits.toml"
design = "designs/gw_slice.json"

[files]
synth = "build/gw_slice/synth.v"
def = "build/gw_slice/final.def"
gds = "build/gw_slice/final.gds"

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

# Port budgets of the slice, for each class the loosest bounds of its pins'
# budgets, which constraints/gw_slice.budgets.sdc sets pin by pin from the
# spine's share on the routed top (plan, section Slice port budgets)
[[timing.port]]
name = "hdr_data*"
modes = ["func", "mbist"]
input_ns = [0.095, 0.300]

[[timing.port]]
name = ["hdr_valid", "hdr_last"]
modes = ["func", "mbist"]
input_ns = [0.050, 0.315]

[[timing.port]]
name = "rw_ready"
modes = ["func", "mbist"]
input_ns = [0.060, 0.300]

[[timing.port]]
name = "rw_data*"
modes = ["func", "mbist"]
output_ns = [0.095, 0.400]

[[timing.port]]
name = ["rw_valid", "rw_punt", "rw_reason*", "rw_strip*"]
modes = ["func", "mbist"]
output_ns = [0.095, 0.400]

[[timing.port]]
name = "hdr_ready"
modes = ["func", "mbist"]
output_ns = [0.060, 0.430]

[[timing.port]]
name = ["tbl_valid", "tbl_beat*", "tbl_target*", "tbl_index*", "tbl_data*"]
modes = ["func", "mbist"]
input_ns = [0.080, 0.225]

[[timing.port]]
name = ["bist_sel", "bist_clear", "bist_valid", "bist_write", "bist_addr*", "bist_value", "bist_checker"]
modes = ["func", "mbist"]
input_ns = [0.065, 0.250]

[[timing.port]]
name = "mbist_mode"
modes = ["func", "mbist"]
input_ns = [0.040, 0.300]

[[timing.port]]
name = "tbl_ready"
modes = ["func", "mbist"]
output_ns = [0.010, 0.350]

[[timing.port]]
name = ["bist_idle", "bist_fail*"]
modes = ["func", "mbist"]
output_ns = [0.090, 0.250]

[[timing.port]]
name = "rst_n"
modes = ["func", "mbist"]
input_ns = [0.025, 0.215]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
# The least load that an output drives at the top (constraints/gw_slice.loads.sdc)
load_ff = 1

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"


# The rewrite's fixed header bits that are zero are ties by design
[[allow]]
what = "constant_output"
names = [
  "rw_data[1]", "rw_data[5]", "rw_data[8]", "rw_data[12]", "rw_data[13]", "rw_data[14]", "rw_data[112]", "rw_data[113]",
  "rw_data[114]", "rw_data[115]", "rw_data[116]", "rw_data[117]", "rw_data[118]", "rw_data[119]", "rw_data[144]", "rw_data[145]",
  "rw_data[146]", "rw_data[147]", "rw_data[148]", "rw_data[149]", "rw_data[150]", "rw_data[151]", "rw_data[152]", "rw_data[153]",
  "rw_data[154]", "rw_data[155]", "rw_data[156]", "rw_data[157]", "rw_data[158]", "rw_data[159]", "rw_data[160]", "rw_data[161]",
  "rw_data[162]", "rw_data[163]", "rw_data[164]", "rw_data[165]", "rw_data[166]", "rw_data[167]", "rw_data[168]", "rw_data[169]",
  "rw_data[170]", "rw_data[172]", "rw_data[173]", "rw_data[174]", "rw_data[175]", "rw_data[176]", "rw_data[177]", "rw_data[178]",
  "rw_data[179]", "rw_data[180]", "rw_data[181]", "rw_data[182]", "rw_data[183]", "rw_data[184]", "rw_data[185]", "rw_data[186]",
  "rw_data[187]", "rw_data[188]", "rw_data[189]", "rw_data[190]", "rw_data[191]", "rw_data[192]", "rw_data[193]", "rw_data[194]",
  "rw_data[195]", "rw_data[196]", "rw_data[197]", "rw_data[198]", "rw_data[199]", "rw_data[200]", "rw_data[201]", "rw_data[202]",
  "rw_data[203]", "rw_data[204]", "rw_data[205]", "rw_data[206]", "rw_data[207]", "rw_data[209]", "rw_data[211]", "rw_data[214]",
  "rw_data[216]", "rw_data[218]", "rw_data[219]", "rw_data[221]", "rw_data[222]", "rw_data[223]", "rw_data[505]", "rw_data[506]",
  "rw_data[507]", "rw_data[509]", "rw_data[510]", "rw_data[511]", "rw_data[512]", "rw_data[513]", "rw_data[514]", "rw_data[515]",
  "rw_data[516]", "rw_data[517]", "rw_data[518]", "rw_data[519]", "rw_data[520]", "rw_data[521]", "rw_data[522]", "rw_data[523]",
  "rw_data[524]", "rw_data[525]", "rw_data[526]", "rw_data[527]", "rw_data[544]", "rw_data[545]", "rw_data[546]", "rw_data[547]",
  "rw_data[548]", "rw_data[549]", "rw_data[550]", "rw_data[551]", "rw_data[552]", "rw_data[553]", "rw_data[554]", "rw_data[555]",
  "rw_data[556]", "rw_data[559]", "rw_data[561]", "rw_data[565]", "rw_data[568]", "rw_data[571]", "rw_data[572]", "rw_data[573]",
  "rw_data[574]", "rw_data[588]", "rw_data[592]", "rw_data[593]", "rw_data[594]", "rw_data[595]", "rw_data[596]", "rw_data[597]",
  "rw_data[598]", "rw_data[599]", "rw_data[601]", "rw_data[602]", "rw_data[603]", "rw_data[604]", "rw_data[605]", "rw_data[606]"
]
reason = "these rewrite bits are header fields whose value is zero in every rewrite (the encapsulation's fixed version, length, checksum, reserved and flag bits), so the encapsulation drives them from ties"
