# Carrollite-GDMA top: modes, budgets, macros and crossings of every top configuration
# The top holds eight lanes and four million placed cells with its fill, so every tool gets three times its time
patience = 3

# The top's constraints read the lane's insertion tables beside its views
[[mode]]
name = "func"
sdc = ["constraints/gdma.func.sdc"]
vars = { LANE_VIEW_DIR = "$lane_views" }

[[mode]]
name = "shift"
sdc = ["constraints/gdma.shift.sdc"]
vars = { LANE_VIEW_DIR = "$lane_views" }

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

# Walk response fields that the block ignores
[[allow]]
what = "unread_input"
names = [
  "walk_rsp_data[30]", "walk_rsp_data[31]", "walk_rsp_data[32]", "walk_rsp_data[33]", "walk_rsp_data[34]", "walk_rsp_data[35]",
  "walk_rsp_data[36]", "walk_rsp_data[37]", "walk_rsp_data[38]", "walk_rsp_data[39]", "walk_rsp_data[40]", "walk_rsp_data[41]",
  "walk_rsp_data[42]", "walk_rsp_data[43]", "walk_rsp_data[44]", "walk_rsp_data[45]", "walk_rsp_data[46]", "walk_rsp_data[47]",
  "walk_rsp_data[48]", "walk_rsp_data[49]", "walk_rsp_data[50]", "walk_rsp_data[51]", "walk_rsp_data[52]", "walk_rsp_data[53]",
  "walk_rsp_data[54]", "walk_rsp_data[55]", "walk_rsp_data[60]", "walk_rsp_data[61]",
]
reason = "bits 55:30 and 61:60 of a walk response are ignored by the response format"

# Lockup latches of the lane chains
[[allow]]
what = "latch"
names = [
  "lockup_lane0_chain0", "lockup_lane0_chain1", "lockup_lane0_chain2", "lockup_lane0_chain3",
  "lockup_lane1_chain0", "lockup_lane1_chain1", "lockup_lane1_chain2", "lockup_lane1_chain3",
  "lockup_lane2_chain0", "lockup_lane2_chain1", "lockup_lane2_chain2", "lockup_lane2_chain3",
  "lockup_lane3_chain0", "lockup_lane3_chain1", "lockup_lane3_chain2", "lockup_lane3_chain3",
  "lockup_lane4_chain0", "lockup_lane4_chain1", "lockup_lane4_chain2", "lockup_lane4_chain3",
  "lockup_lane5_chain0", "lockup_lane5_chain1", "lockup_lane5_chain2", "lockup_lane5_chain3",
  "lockup_lane6_chain0", "lockup_lane6_chain1", "lockup_lane6_chain2", "lockup_lane6_chain3",
  "lockup_lane7_chain0", "lockup_lane7_chain1", "lockup_lane7_chain2", "lockup_lane7_chain3",
]
reason = "each lane chain leaves its lane through a lockup latch on the chain's clock, which holds the bit for half a cycle when the next chain is clocked later"

# Resets
# The lanes synchronize erst_n and mrst_n inside, which their own sign-off checks.
[[crossing]]
scheme = "other"
from = ["erst_n", "mrst_n"]
to = ["u_lane*"]
modes = ["func"]
reason = "each lane takes erst_n and mrst_n at its pins and synchronizes them in every domain that it resets"

# mrst_n reaches only the lanes. The top's own mclk registers are the lockup latches between the lanes'
# mclk chains, which have no reset and take data only from the lanes' mclk scan outputs.
[[crossing]]
scheme = "reset"
from = ["erst_n", "rrst_n"]
modes = ["func"]
reason = "outside reset pins, each synchronized in the top by gdma_reset_sync in every domain that it resets"

[[crossing]]
scheme = "other"
from = ["erst_n", "mrst_n"]
modes = ["shift"]
reason = "scan_mode holds every synchronized reset released while the chains shift"

# Register ring between rclk and eclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_stop.request_toggle"]
reason = "request toggle through a two-stage gdma_sync"

# A link reset moves acknowledge and link_active on one eclk edge, and the two reconverge in the ring stop.
# This check does not judge reconvergence, so the ring stop's own testbench sweeps the skew between them.
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge", "u_registers.link_active"]
reason = "acknowledge toggle and link state, each through a two-stage gdma_sync; the ring stop answers an acknowledge as served only if link_ready is still high one rclk cycle later, so the pair may resolve up to one rclk cycle apart in either order"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_data", "u_registers.response_error"]
reason = "the answer is held until the ring stop sees the acknowledge toggle through its synchronizer, which enables the capture"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.request_address", "u_ring_stop.request_wdata", "u_ring_stop.request_write"]
reason = "the request is held until the register side sees the request toggle through its synchronizer, which starts the access"
