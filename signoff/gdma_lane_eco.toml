# Carrollite-GDMA lane, release 1.2: the window-hit counter and the lane's mends as an ECO on the routed lane of release 1.1
include = ["signoff/gdma_lane.limits.toml", "signoff/gdma_lane.power.toml", "signoff/gdma_lane.common.toml"]
name = "gdma_lane_eco"
design = "build/eco/gdma_lane.json"

# The frozen check leaves fillers out, so the routed lane of release 1.1 with its fillers is the start
[frozen]
start = "build/lane/final.def"
keep = ["pins", "outline", "placement"]
reason = "release 1.2 adds its cells to the routed lane of release 1.1, moves none and routes the lane again"

# 3,112 cells of the patch (its scan flops, nine clock leaves, the window-hit counter and its read select,
# the null-row maps, the invalidate marks and the cones that they change), the repair's buffers (1,126 in
# run lane-17), and the last stage's buffers on the slow outputs with their repair (199 in run lane-18)
[[goal]]
figure = "cells_added"
max = 4500

[[goal]]
figure = "cells_moved"
max = 0

[vars]
stage = "final"

[files]
synth = "build/synth-lane-eco/gdma_lane.v"
def = "build/lane-eco/$stage.def"
gds = "build/lane-eco/final.gds"
