# Carrollite-GDMA lane, release 1.2: the window-hit counter as an ECO on the routed lane of release 1.1
include = ["signoff/gdma_lane.limits.toml", "signoff/gdma_lane.power.toml", "signoff/gdma_lane.common.toml"]
name = "gdma_lane_eco"
design = "build/eco/gdma_lane.json"

# The frozen check leaves fillers out, so the routed lane of release 1.1 with its fillers is the start
[frozen]
start = "build/lane/final.def"
keep = ["pins", "outline", "placement"]
reason = "release 1.2 adds its cells to the routed lane of release 1.1 and moves none"

# 211 cells of the patch (35 scan flops, two clock leaves, the counter's logic, the tap and the read select)
# and the repair's buffers (41 in the first build)
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[vars]
stage = "final"

[files]
synth = "build/synth-lane-eco/gdma_lane.v"
def = "build/lane-eco/$stage.def"
gds = "build/lane-eco/final.gds"
