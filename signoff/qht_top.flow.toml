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
synth = "build/flow/qht_top/synth/qht_top.v"

# The kit's model of the register file has the wrong ports, so the project's own stands in.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chain stitching are added by the layout after synthesis"
