{
  "top": "gdma_lane",
  "files": ["rtl/gdma_lane.v", "rtl/gdma_sync.v", "rtl/gdma_reset_sync.v", "rtl/gdma_clock_gate.v"],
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
