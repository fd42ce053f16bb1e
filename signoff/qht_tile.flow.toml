# flow settings of qht_tile

[[mode]]
name = "func"
sdc = ["constraints/qht_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qht_tile/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/qht_tile/capture.sdc"]

[files]
synth = "build/flow/qht_tile/synth/qht_tile.v"
def = "build/flow/qht_tile/results/6_final.def"
gds = "build/flow/qht_tile/results/6_final.gds"

# The layout swaps every flop for a scan flop and ties the clock gates' test enable
# to scan_en; with scan_en low the function is that of the RTL.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chain stitching are added by the layout after synthesis"

# The scan hop leaves a lockup latch that opens on the falling edge, so its output
# budget is smaller and its input budget larger than the registered hop's.
[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.200]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.300, 0.588]

# thru_out feeds a thru_in with a 518 ps budget, or the top's port behind the
# column east of the row, so it needs 420 ps where the other outputs need 600.
[[timing.port]]
name = ["thru_out*"]
output_ns = [0.0, 0.420]

# Port budgets of the tile-to-tile hop, as derived in the tile's budgets.sdc.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
input_ns = [-0.015, 0.150]
output_ns = [0.0, 0.600]

# The west hop inputs carry the sending tile's register and the channel, so their
# budget is the larger 190 ps; rst and tile_id come from the top's strip at 150 ps.
[[timing.port]]
name = ["lane0_in_*", "lane1_in_*", "ro_in_*", "thru_in*"]
input_ns = [-0.015, 0.190]

# The layout closes each scan segment with a lockup latch.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of every scan segment hold its last bit for half a cycle across the step to the next clock tree"
