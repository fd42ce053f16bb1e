# ECO 1 on release 1.2's top: the same limits and flow settings, the patched copy's
# design and bench, and the layout that the ECO made from release 1.2's
include = ["signoff/qht_top.limits.toml", "signoff/qht_top_eco1.bench.toml", "signoff/qht_top.flow.toml", "signoff/qht_top.power.toml"]
design = "build/eco1/qht_top.json"

# The locked planned count is twice the specification's estimate, so the size bar is
# tightened to keep the synthesized cells within 1.5 times the estimate.
[limits]
size_ratio = 0.75

[files]
synth = "build/eco1/flow/synth/qht_top.v"
def = "build/eco1/flow/results/6_final.def"
gds = "build/eco1/flow/results/6_final.gds"

# The chain order of the ECO revision, written again from its final layout.
[[rebuilt]]
committed = "eco/eco1/scan_chains.csv"
built = "build/eco1/src/build/scan/qht_top/scan_chains.csv"

[frozen]
start = "build/flow_top/qht_top/results/6_final.def"
keep = ["ports", "pins", "outline", "placement"]
layers = ["M8", "M9", "V7", "V8"]
except = ["_28608_", "_29961_", "_42879_", "remap23268", "remap23269", "remap23464", "remap23465", "remap23466"]
reason = "Eight gates of release 1.2's decode of configuration words (the hold FIFO's accept and the Q0 and DQ write enables) are replaced by the ECO's own logic, which takes in MAXCAND. Fill is not counted by the placement item; the 186 fill cells taken out where new cells went and the 236 put back stand in the ECO's record."

# Goals on the frozen figures, from the ECO script's development runs on a copy of
# release 1.2's layout (154 new cells, 8 start cells replaced, none moved, 307
# nets routed again), with 30% over each for the router's and the repair's spread.
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
