# Top-level sign-off
include = ["signoff/ermenek_gw.limits.toml", "signoff/ermenek_gw.power.toml"]
design = "design.json"

[files]
synth = "build/ermenek_gw/synth.v"
def = "build/ermenek_gw/final.def"
gds = "build/ermenek_gw/final.gds"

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
gds = "build/gw_slice/final.gds"
lib = { slow = "build/gw_slice/views/gw_slice_slow.lib", typical = "build/gw_slice/views/gw_slice_typical.lib", fast = "build/gw_slice/views/gw_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's scan flops are swapped in after the floorplan and stitched after the first placement"

# Clock-domain crossings of the spine
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.u_sync.meta"]
modes = ["func"]
reason = "core_rst_n is asserted and released at any time and enters the core domain only through the two-flop reset synchronizer u_reset_sync, whose output is then copied once for each slice and for the spine"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.u_sync.meta"]
modes = ["mbist"]
reason = "in MBIST mode core_clk runs as in func, and core_rst_n still enters only through the two-flop reset synchronizer u_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_mode"]
to = ["u_mbist.u_mode_sync.meta"]
reason = "mbist_mode is a level that changes while the chip runs, and passes the two-flop synchronizer u_mbist.u_mode_sync before the controller and the slice feeds use it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req"]
to = ["u_engine.u_req_sync.meta"]
reason = "four-phase handshake of the table command from hclk to core_clk: req is a level held until the returning ack is seen, and enters the core domain through the two-flop synchronizer u_engine.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_engine.ack"]
to = ["u_ahb.u_ack_sync.meta"]
reason = "return half of the four-phase command handshake: ack is a level held until req falls, and enters the hclk domain through the two-flop synchronizer u_ahb.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_engine.engaged"]
to = ["u_ahb.u_engaged_sync.meta"]
reason = "the command engine's engaged level, high from the synchronized req until the engine is idle with req seen low, enters the hclk domain through the two-flop synchronizer u_ahb.u_engaged_sync; the hclk side reads it after an AHB reset to keep busy high while a command from before the reset is under way"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.stage", "u_ahb.command"]
to = ["u_engine.entry", "u_engine.order"]
reason = "the staging and command words are copied through the clock gate u_engine.u_copy_gate, enabled only in the idle state by the synchronized req; the hclk side holds both words from the COMMAND write until the synchronized ack falls, so they are stable when copied"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.result", "u_mbist.aborted"]
to = ["u_ahb.mbist_fail", "u_ahb.mbist_aborted", "u_ahb.hrdata"]
reason = "the MBIST result and abort flag are loaded before ack rises and change only in a later run, which cannot start before req falls; the hclk side selects them only when the synchronized ack closes the handshake, so they are stable when copied into the result registers or read"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func", "mbist"]
reason = "scan_in reaches only the scan multiplexer at the head of each slice chain, which takes it only while scan_en is high; scan_en is held low in func and mbist, so no flop captures scan_in in those modes"

# The bump feed points are committed for the power check, and must equal the floorplan's
[[rebuilt]]
committed = "signoff/ermenek_gw.power.toml"
built = "build/ermenek_gw/power_sources.toml"

# Coverage exclusions
[[coverage.exclude]]
module = "gw_mbist_ctrl"
text = ["default: begin"]
reason = "state is a three-bit register that resets to IDLE and is assigned only the five named codes, so no input leads to the other three codes that the default arm recovers from"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[0] tells SEQ from NONSEQ, and the target answers both alike, so only htrans[1] (a transfer or not) is read"
