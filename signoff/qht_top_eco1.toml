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
