include = ["signoff/bsu2.limits.toml", "signoff/bsu2_modes.toml", "signoff/bsu2_setup.toml", "signoff/bsu_setup.toml", "signoff/bsu2_power_sources.toml"]
name = "bsu2"
design = "build/bsu2/design.json"
patience = 4

[files]
synth = "build/bsu2/synth/bsu_synth.v"
def = "build/bsu2/final/bsu_final.def"
gds = "build/bsu2/final/bsu_final.gds"

[frozen]
start = "build/bsu2/frozen/release_1_0.odb"
keep = ["ports", "pin_order"]
reason = "The derivative is wired by the chip as release 1.1, whose ports and pins are those of release 1.0, so it keeps release 1.0's ports and the order of the pins along each edge on an outline of its own."
