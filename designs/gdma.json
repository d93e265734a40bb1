{
  "top": "gdma",
  "files": [
    "rtl/gdma_async_fifo.v",
    "rtl/gdma_clock_div2.v",
    "rtl/gdma_clock_gate.v",
    "rtl/gdma_context_table.v",
    "rtl/gdma_dealer.v",
    "rtl/gdma_fifo.v",
    "rtl/gdma_invalidate.v",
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
    "rtl/gdma_registers.v",
    "rtl/gdma_reset_sync.v",
    "rtl/gdma_ring_stop.v",
    "rtl/gdma_shared_tlb.v",
    "rtl/gdma_sram_128x64.v",
    "rtl/gdma_sram_256x128.v",
    "rtl/gdma_staging.v",
    "rtl/gdma_sync.v",
    "rtl/gdma_tile_reader.v",
    "rtl/gdma_tile_slice.v",
    "rtl/gdma_walk_port.v",
    "rtl/gdma_walk_queue.v",
    "rtl/gdma.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "eclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "erst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mrst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gdma_tb",
    "files": [
      "tb/gdma_model.sv",
      "tb/gdma_memory.sv",
      "tb/gdma_iommu.sv",
      "tb/gdma_ring.sv",
      "tb/gdma_index_driver.sv",
      "tb/gdma_tile_sink.sv",
      "tb/gdma_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=shapes",
      "+test=faults",
      "+test=invalidate",
      "+test=ereset",
      "+test=mreset",
      "+test=rreset",
      "+test=backpressure",
      "+test=window",
      "+test=micro_tlb",
      "+test=ring",
      "+test=latency"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "gdma_lane",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/top.mk",
    "sdc": [
      "constraints/gdma.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
