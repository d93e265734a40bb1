# Carrollite-GDMA top, release 1.2: the CONFIG revision, lane word 9 and the top's mends as an ECO on the routed top of release 1.1
include = ["signoff/gdma.limits.toml", "signoff/gdma.common.toml"]
name = "gdma_eco"
design = "build/eco/gdma.json"

# The frozen check leaves fillers out, so the routed top of release 1.1 with its fillers is the start
[frozen]
start = "build/top/final.def"
keep = ["pins", "outline", "placement"]
reason = "release 1.2 adds its cells to the routed top of release 1.1 on the ECO lane's views and moves none"

# 204 cells of the patch (the word-9 term of the lane decode, the revision bit of CONFIG, the shared TLB's
# 16 count flags, the ring stop's check state, the dealer's malformed term and 50 buffers for frozen nets that
# new cells read from afar), the repair's buffers on the new nets (224 in run top-27) and the last repair's
# buffers on the nets of the paths under its margin and of the pins over a limit (119 in run top-27)
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_moved"
max = 0

# Lane views of the ECO lane
[vars]
lane_views = "build/lane-eco/final_views"
stage = "final"

# Hardened ECO lane, eight copies
[[macro]]
name = "gdma_lane"
lef = "$lane_views/gdma_lane.lef"
gds = "build/lane-eco/final.gds"
report = "build/signoff-lane-eco/report.json"
lib = { slow = "$lane_views/gdma_lane_SS.lib", typical = "$lane_views/gdma_lane_TT.lib", fast = "$lane_views/gdma_lane_FF.lib" }

[files]
synth = "build/synth-top-eco/gdma.v"
def = "build/top-eco/$stage.def"
gds = "build/top-eco/final.gds"
