include = ["signoff/qht_tile.limits.toml", "signoff/qht_tile.bench.toml", "signoff/qht_tile.flow.toml"]
design = "designs/qht_tile.json"

# The locked planned count is twice the specification's estimate, so the size bar is
# tightened to keep the synthesized cells within 1.5 times the estimate.
[limits]
size_ratio = 0.75
