# Carrollite-GDMA lane: modes, budgets and crossings of every lane configuration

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

# Ports fixed or ignored by the interface
[[allow]]
what = "constant_output"
names = ["mem_araddr[0]", "mem_araddr[1]", "mem_araddr[2]", "mem_araddr[3]", "mem_araddr[4]",
         "mem_araddr[5]", "mem_araddr[6]", "mem_arlen", "mem_arsize", "mem_arburst"]
reason = "every read is one 128-byte aligned row in an INCR burst of 4 beats of 32 bytes, so address bits 6:0 are 0, arlen is 3, arsize is 5 and arburst is 1"

[[allow]]
what = "unread_input"
names = ["idx_data[62]", "idx_data[63]"]
reason = "a header uses bits 61:0 and an index bits 31:0, so bits 63:62 carry no field"

[[allow]]
what = "unread_input"
names = ["mem_rresp[0]"]
reason = "OKAY and EXOKAY are both good responses and differ only in bit 0, so bit 1 alone decides whether a row fails"

[[allow]]
what = "unread_input"
names = ["reg_req_wdata[0]", "reg_req_wdata[1]", "reg_req_wdata[5]", "reg_req_wdata[6]",
         "reg_req_wdata[7]", "reg_req_wdata[8]", "reg_req_wdata[9]", "reg_req_wdata[10]",
         "reg_req_wdata[11]", "reg_req_wdata[12]", "reg_req_wdata[13]", "reg_req_wdata[14]",
         "reg_req_wdata[15]", "reg_req_wdata[16]", "reg_req_wdata[17]", "reg_req_wdata[18]",
         "reg_req_wdata[19]", "reg_req_wdata[20]", "reg_req_wdata[21]", "reg_req_wdata[22]",
         "reg_req_wdata[23]", "reg_req_wdata[24]", "reg_req_wdata[25]", "reg_req_wdata[26]",
         "reg_req_wdata[27]", "reg_req_wdata[28]", "reg_req_wdata[29]", "reg_req_wdata[30]",
         "reg_req_wdata[31]"]
reason = "only LANE_STATUS takes write data, in its sticky bits 4:2, while FAULT_POP and REPLAY act on any write"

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

# Memories of the top, simulated with the lane where it stands
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]
