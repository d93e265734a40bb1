# Carrollite-GDMA lane, release 1.1
include = ["signoff/gdma_lane.limits.toml", "signoff/gdma_lane.power.toml", "signoff/gdma_lane.common.toml"]
design = "designs/gdma_lane.json"

[vars]
stage = "final"

[files]
synth = "build/synth-lane/gdma_lane.v"
def = "build/lane/$stage.def"
gds = "build/lane/final.gds"
