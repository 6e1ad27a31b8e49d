include = ["signoff/qmv.limits.toml", "signoff/qmv_bumps.toml", "signoff/qmv_common.toml", "signoff/qmv_modes.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/qmv/1_synth.v"
odb = "build/qmv/8_final.odb"
gds = "build/qmv/8_final.gds"

