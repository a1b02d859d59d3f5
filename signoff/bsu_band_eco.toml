include = ["signoff/bsu.limits.toml", "signoff/bsu_modes.toml", "signoff/bsu_macros.toml", "signoff/bsu_setup.toml", "signoff/power_sources.toml"]
name = "bsu-band_eco"
design = "build/eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/bsu_synth.v"
def = "build/eco/final/bsu_final.def"
gds = "build/eco/final/bsu_final.gds"

[frozen]
start = "build/bsu/final/bsu_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "gen_lane[*].u_lane.mult_a_band$_DFF_P_",
  "gen_lane[*].u_lane.mult_b_band$_DFF_P_",
  "gen_lane[*].region_beam_band_odd[*]$_DFFE_PP_",
  "gen_lane[*].region_scale_tx_odd[*]$_DFFE_PP_",
  "gen_lane[*].region_scale_rx_odd[*]$_DFFE_PP_",
  "gen_lane[*].u_lane.mult_a_scale[*]$_DFF_P_",
  "gen_lane[*].u_lane.mult_b_scale[*]$_DFF_P_",
  "gen_lane[*].u_lane.tag[2][0]$_DFF_PP0_",
  "eco_branch_*",
  "_39652_", "_39654_", "_39655_", "_39658_", "_39659_", "_39661_", "_39662_", "_39663_",
  "_39664_", "_39665_", "_39666_", "_39667_", "_39668_", "_39669_", "_39670_", "_39671_",
  "_39672_", "_39673_", "_39674_", "_39675_", "_39676_", "_39677_", "_39678_", "_39679_",
  "_39680_", "_39681_", "_39682_", "_39683_", "_39684_", "_39685_", "_39686_", "_39687_",
  "_39688_", "_39914_", "_39916_", "_39917_", "_39920_", "_39921_", "_39923_", "_39924_",
  "_39925_", "_39926_", "_39927_", "_39928_", "_39929_", "_39930_", "_39931_", "_39932_",
  "_39933_", "_39934_", "_39935_", "_39936_", "_39937_", "_39938_", "_39939_", "_39940_",
  "_39941_", "_39942_", "_39943_", "_39944_", "_39945_", "_39946_", "_39947_", "_39948_",
  "_39949_", "_39950_", "_40130_", "_40133_", "_40134_", "_40135_", "_40137_", "_40138_",
  "_40139_", "_40140_", "_40141_", "_40142_", "_40143_", "_40144_", "_40145_", "_40146_",
  "_40147_", "_40148_", "_40149_", "_40150_", "_40151_", "_40152_", "_40153_", "_40154_",
  "_40155_", "_40156_", "_40157_", "_40158_", "_40159_", "_40160_", "_40161_", "_40162_",
  "_40163_", "_40164_", "_40165_", "_40166_", "_40383_", "_40386_", "_40387_", "_40388_",
  "_40389_", "_40390_", "_40391_", "_40392_", "_40394_", "_40395_", "_40396_", "_40397_",
  "_40398_", "_40399_", "_40400_", "_40401_", "_40402_", "_40403_", "_40404_", "_40405_",
  "_40406_", "_40407_", "_40408_", "_40409_", "_40410_", "_40411_", "_40412_", "_40413_",
  "_40414_", "_40415_", "_40416_", "_40417_", "_40418_", "_40419_", "fanout23508", "rebuffer26956",
  "rebuffer26957", "rebuffer26958", "rebuffer27029", "rebuffer27030", "rebuffer27031",
  "rebuffer27032", "rebuffer27089", "rebuffer27090", "rebuffer27091", "rebuffer27168",
  "rebuffer27169", "rebuffer30865", "rebuffer32865"
]
reason = "The band bit that release 1.0 carried to the phase stage (mult_a_band, mult_b_band) and the scale selects, buffers and inverters that fed only the phase-stage scale register are removed, since release 1.1 carries the selected scale instead. The odd banks (clk), the carried scales and the element-stage parity (the lane pipeline clock) are new flops on existing clock leaves, and eco_branch buffers are new leaves copied beside full ones on the same parent net. Fill cells are taken out only where new cells go and are not compared."

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1490

[[goal]]
figure = "nets_rerouted"
