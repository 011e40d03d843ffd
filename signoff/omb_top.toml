include = "signoff/omb_top.limits.toml"
design = "designs/omb_top.json"
