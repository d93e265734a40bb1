{
  "top": "gdma_lane",
  "files": [
    "rtl/gdma_lane.v",
    "rtl/gdma_lane_address.v",
    "rtl/gdma_lane_completion.v",
    "rtl/gdma_lane_counter.v",
    "rtl/gdma_lane_fifo.v",
    "rtl/gdma_lane_index_queue.v",
    "rtl/gdma_lane_memory_port.v",
    "rtl/gdma_lane_micro_tlb.v",
    "rtl/gdma_lane_read_issue.v",
    "rtl/gdma_lane_registers.v",
    "rtl/gdma_lane_staging_writer.v",
    "rtl/gdma_lane_window.v",
    "rtl/gdma_async_fifo.v",
    "rtl/gdma_sync.v",
    "rtl/gdma_reset_sync.v",
    "rtl/gdma_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "eclk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "mclk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "erst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "mrst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/lane/settings.tcl", "sdc": ["constraints/gdma_lane.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
