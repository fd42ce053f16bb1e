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

[files]
synth = "build/flow_top/qht_top/synth/qht_top.v"
def = "build/flow_top/qht_top/results/6_final.def"
gds = "build/flow_top/qht_top/results/6_final.gds"

# The kit's model of the register file has the wrong ports, so the project's own stands in.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chain stitching are added by the layout after synthesis"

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

# scan_out leaves tile 7's lockup latch, which opens on the falling edge.
[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture", "bist"]
output_ns = [0.0, 0.150]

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

# The tester drives scan_in at a fixed time after the edge.
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [1.0, 1.0]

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
