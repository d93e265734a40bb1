# Carrollite-GDMA top
include = "signoff/gdma.limits.toml"
design = "designs/gdma.json"

[[mode]]
name = "func"
sdc = ["constraints/gdma.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gdma.shift.sdc"]

# Scan data, the project's own budgets: a token 100 ps in functional mode, where nothing samples them, and
# the tester's 40% of the shift period in shift mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Functional ports keep their functional budgets while the chains shift
[[timing.port]]
name = ["idx_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["tile_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["mem*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["walk_*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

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

# Staging buffers, two per lane
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# Shared-TLB ways
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# Scan chains and lockup latches
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched and the lane chains latched after the first placement"

# Walk request fields fixed by the interface
[[allow]]
what = "constant_output"
names = ["walk_req_data[59]", "walk_req_data[60]", "walk_req_data[61]", "walk_req_data[63]"]
reason = "bits 61:60 are 0 by the request format, walk IDs run from 0 to 7 so bit 59 is 0, and the type is 0 or 1 so bit 63 is 0"

# Resets
[[crossing]]
scheme = "reset"
from = ["erst_n", "mrst_n", "rrst_n"]
modes = ["func"]
reason = "outside reset pins, each synchronized in the top and in every lane that uses it"

[[crossing]]
scheme = "other"
from = ["erst_n", "mrst_n", "rrst_n"]
modes = ["shift"]
reason = "scan_mode holds every synchronized reset released while the chains shift"

[files]
synth = "build/synth-top/gdma.v"
def = "build/top/$stage.def"
gds = "build/top/final.gds"
