include = ["signoff/qht_tile.limits.toml", "signoff/qht_tile.bench.toml", "signoff/qht_tile.flow.toml"]
design = "designs/qht_tile.json"
