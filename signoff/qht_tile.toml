include = ["signoff/qht_tile.limits.toml", "signoff/qht_tile.bench.toml", "signoff/qht_tile.flow.toml"]
design = "designs/qht_tile.json"

# The locked planned count is twice the specification's estimate, so the size bar is
# tightened to keep the synthesized cells within 1.5 times the estimate.
[limits]
size_ratio = 0.75

# Release 2.0 puts its spare cells into the fill of release 1.2's routed tile, so
# the tile's cells, places and wires stay as signed off (runs/release_2_0.rst).
[frozen]
start = "build/flow/qht_tile/base.def"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
except = ["spare_*_SDFHx2_*"]
reason = "The spare clusters go into fill alone. Their flops count as added to the clock tree, but each has its clock pin on its cluster's tie net and is on no clock net. Fill is not counted by the placement item; the fill taken out where the spares went and put back stands in the tile's spare report."

# Goals on the frozen figures: 16 clusters of 15 cells, no start cell moved or
# removed, and the 16 tie nets routed with the few neighbours that the router
# touches. The first runs counted 224 cells added (the flops under except are not
# counted) and 33 nets rerouted.
[[goal]]
figure = "cells_added"
max = 240

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40
