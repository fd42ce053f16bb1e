# flow settings of qht_top

[[mode]]
name = "func"
sdc = ["constraints/qht_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qht_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/qht_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/qht_top/bist.sdc"]

# The kit's model of the register file has the wrong ports, so the project's own stands in.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# The stitching rewires tile 0's scan_in pins to the top's own chain segments. With
# scan_en at 0 a tile's scan_in reaches nothing (the tile's own configuration
# states the same), so they are held at 0 in the compared mode.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_tile_0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chain stitching are added by the layout after synthesis, and tile 0's scan_in pins, which the stitching rewires, reach nothing in the tile while scan_en is 0"

# The tiles are hardened, and the top sees them through their abstract and the
# timing views of the placed tile.
[[macro]]
name = "qht_tile"
lef = "build/flow_top/tile/qht_tile.lef"
lib = { slow = "build/flow_top/tile/qht_tile_slow.lib", typical = "build/flow_top/tile/qht_tile_typical.lib", fast = "build/flow_top/tile/qht_tile_fast.lib" }
gds = "build/flow_top/tile/qht_tile.gds"

# Port environment of every port, and the budgets that the limits leave open.
[[timing.port]]
name = ["cand0_credit", "cand1_credit"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["stub_ready"]
modes = ["func", "capture", "bist"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.370]

# Outside shift the tester doesn't read scan_out: after a capture it strobes the
# first bit a whole shift period later, before the first shift edge.
[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture", "bist"]
output_ns = [0.0, 0.100]

[[timing.port]]
name = ["stub*"]
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["cand*"]
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["thru_*"]
modes = ["shift"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

# The tester drives scan_in 1 ns after the edge, placed to within 0.25 ns.
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.75, 1.25]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["tms", "tdi"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["tdo"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# The layout closes each scan segment with a lockup latch.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of every scan segment hold its last bit for half a cycle across the step to the next clock tree"

# Crossings between tck and clk, and the asynchronous inputs. In capture mode the
# reset synchronizer is bypassed, so that mode's entry comes first.
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n", "trst_n"]
reason = "in test mode rst_n bypasses its synchronizer and acts directly, and the tester holds it and trst_n steady through capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done", "u_mbist.fail", "u_mbist.pass", "u_mbist.u_start_sync.sync_second", "u_status.u_request_sync.sync_second", "u_tap.bist_req", "u_tap.status_req"]
reason = "the BIST start and the STATUS request cross to clk, and their acknowledges back, as levels held until the other side answers, each through a two-flop synchronizer; done, pass and fail cross one bit each, and the core changes them at least two clk cycles apart (done falls first on a core reset or start and rises last), so no capture reads done high with flags of another moment"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.sync_first"]
reason = "the core reset pin enters through its synchronizer"

[[crossing]]
scheme = "other"
from = ["u_status.snapshot"]
to = ["u_tap.dr_shift"]
reason = "the snapshot changes only at the clk edge that sees the synchronized request rise, a core reset included, and the interface requires four tck cycles from Update-IR to Capture-DR, so it is steady when captured; the bench's STATUS reads check the values"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n resets the TAP asynchronously, as IEEE 1149.1 gives it; it is an outside pin that the tester releases with tck stopped"
