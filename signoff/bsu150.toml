include = ["signoff/bsu150.limits.toml", "signoff/bsu150_modes.toml", "signoff/bsu_macros.toml", "signoff/bsu_setup.toml", "signoff/power_sources.toml"]
name = "bsu150"
design = "build/bsu150/design.json"
patience = 4

[files]
synth = "build/bsu150/synth/bsu_synth.v"
def = "build/bsu150/final/bsu_final.def"
gds = "build/bsu150/final/bsu_final.gds"

[frozen]
start = "build/eco/final/bsu_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 1.2 is a new layout of release 1.1's function at 150 MHz, which the chip takes in place of release 1.1, so the ports, pins, pin order and outline of release 1.1's final layout are kept."
