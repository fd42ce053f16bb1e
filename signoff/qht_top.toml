include = ["signoff/qht_top.limits.toml", "signoff/qht_top.bench.toml", "signoff/qht_top.flow.toml"]
design = "designs/qht_top.json"
