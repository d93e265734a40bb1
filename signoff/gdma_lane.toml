include = ["signoff/gdma_lane.limits.toml", "signoff/gdma_lane.power.toml"]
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

# Memory port FIFOs between eclk and mclk
[[crossing]]
scheme = "synchroniser"
from = ["u_memory_port.u_*_fifo.write_gray*", "u_memory_port.u_*_fifo.read_gray*",
        "u_memory_port.u_*_fifo.write_active*", "u_memory_port.u_*_fifo.read_active*"]
reason = "Gray pointers and active flags of the asynchronous FIFOs, each through a two-stage gdma_sync"

[[crossing]]
scheme = "qualified"
from = ["u_memory_port.u_*_fifo.storage*"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

# Resets
[[crossing]]
scheme = "reset"
from = ["erst_n", "mrst_n"]
modes = ["func"]
reason = "each reset is synchronized by gdma_reset_sync in every domain that it resets"

[vars]
stage = "final"

# Memories of the top, simulated with the lane where it stands
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[files]
synth = "build/synth-lane/gdma_lane.v"
def = "build/lane/$stage.def"
gds = "build/lane/final.gds"
