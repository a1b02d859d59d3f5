include = ["signoff/bsu.limits.toml", "signoff/bsu_modes.toml", "signoff/bsu_macros.toml", "signoff/bsu_setup.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/bsu/synth/bsu_synth.v"
def = "build/bsu/final/bsu_final.def"
gds = "build/bsu/final/bsu_final.gds"
