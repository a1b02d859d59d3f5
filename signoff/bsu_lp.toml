include = ["signoff/bsu_lp.limits.toml", "signoff/bsu_modes.toml", "signoff/bsu_macros.toml", "signoff/bsu_setup.toml", "signoff/power_sources.toml"]
name = "bsu-lp"
design = "$lp/design.json"
patience = 4

[vars]
lp = "build/lp"
layout = "final/bsu_final"
workload = "test=workload,data=data"

[files]
synth = "$lp/synth/bsu_synth.v"
def = "$lp/$layout.def"
gds = "$lp/final/bsu_final.gds"

[power]
workload = "$workload"

[frozen]
start = "build/eco/final/bsu_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 1.5 is a new layout of release 1.1's function at lower power, which the chip takes in place of release 1.1, so the ports, pins, pin order and outline of release 1.1's final layout are kept."
