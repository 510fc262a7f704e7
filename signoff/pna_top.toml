include = ["signoff/pna_top.limits.toml", "signoff/pna_top.common.toml"]
design = "designs/pna_top.json"
patience = 4

[files]
synth = "build/pna_top/1_synth.v"
odb = "build/pna_top/6_final.odb"
gds = "build/pna_top/6_final.gds"
