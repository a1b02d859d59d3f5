include = ["signoff/bsu150.limits.toml", "signoff/bsu150_modes.toml", "signoff/bsu_macros.toml", "signoff/bsu_setup.toml", "signoff/power_sources.toml"]
name = "bsu150-regen"
design = "build/bsu150_regen/design.json"
patience = 4

[files]
synth = "build/bsu150_regen/synth/bsu_synth.v"
def = "build/bsu150_regen/final/bsu_final.def"
gds = "build/bsu150_regen/final/bsu_final.gds"

[frozen]
start = "build/bsu150/final/bsu_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "Release 1.3 is a metal-only change of release 1.2. The base layers are taken as fixed, so every cell, fill cell included, keeps its master and place, and the new clamp is built from spare cells by new wires on Metal2 to Metal4 alone. The chip takes again only the masks of Via1 to Metal4, whose geometry the change alters."

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 54
