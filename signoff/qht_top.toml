include = ["signoff/qht_top.limits.toml", "signoff/qht_top.bench.toml", "signoff/qht_top.flow.toml", "signoff/qht_top.power.toml"]
design = "designs/qht_top.json"

# The locked planned count is twice the specification's estimate, so the size bar is
# tightened to keep the synthesized cells within 1.5 times the estimate.
[limits]
size_ratio = 0.75

[files]
synth = "build/flow_top/qht_top/synth/qht_top.v"
def = "build/flow_top/qht_top/results/6_final.def"
gds = "build/flow_top/qht_top/results/6_final.gds"

# The tester's chain order is committed, and scan-order writes it again from the
# final layouts of both levels.
[[rebuilt]]
committed = "doc/scan_chains.csv"
built = "build/scan/qht_top/scan_chains.csv"
