include = "signoff/gdma_lane.limits.toml"
design = "designs/gdma_lane.json"

[[mode]]
name = "func"
sdc = ["constraints/gdma_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gdma_lane.shift.sdc"]

# Port budgets from the top's floorplan, both edges registered
[[timing.port]]
name = ["idx_*", "tlb_*", "stg_*", "reg_*", "top_active", "lane_active", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# The top's 400 ps plus 50 ps for the buffers of its south strip
[[timing.port]]
name = ["mem_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Shift paths carry no logic
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan is added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after the first global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["erst_n", "mrst_n"]
modes = ["func"]
reason = "each reset is synchronized by gdma_reset_sync in every domain that it resets"

[[crossing]]
scheme = "other"
from = ["erst_n", "mrst_n"]
modes = ["shift"]
reason = "scan_mode holds every synchronized reset off while the chains shift"

[files]
synth = "build/synth-lane/gdma_lane.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"
