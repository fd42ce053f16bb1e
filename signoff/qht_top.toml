include = ["signoff/qht_top.limits.toml", "signoff/qht_top.bench.toml", "signoff/qht_top.flow.toml", "signoff/qht_top.power.toml"]
design = "designs/qht_top.json"

# The locked planned count is twice the specification's estimate, so the size bar is
# tightened to keep the synthesized cells within 1.5 times the estimate.
[limits]
size_ratio = 0.75
