# Carrollite-GDMA top, release 1.1
include = ["signoff/gdma.limits.toml", "signoff/gdma.common.toml"]
design = "designs/gdma.json"

# Lane views: the routed lane's, or the placed lane's where CI checks the constraints before routing
[vars]
lane_views = "build/lane/final_views"
stage = "final"

# Hardened lane, eight copies
[[macro]]
name = "gdma_lane"
lef = "$lane_views/gdma_lane.lef"
gds = "build/lane/final.gds"
report = "build/signoff-lane/report.json"
lib = { slow = "$lane_views/gdma_lane_SS.lib", typical = "$lane_views/gdma_lane_TT.lib", fast = "$lane_views/gdma_lane_FF.lib" }

[files]
synth = "build/synth-top/gdma.v"
def = "build/top/$stage.def"
gds = "build/top/final.gds"
