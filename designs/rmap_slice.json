{
  "top": "rmap_slice",
  "files": ["rtl/common/*.v", "rtl/slice/*.v"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "bench": {"top": "rmap_slice_tb", "files": ["tb/slice/rmap_slice_ref.sv", "tb/slice/rmap_slice_tb.sv"], "inc": [], "data": [], "seconds": 15,
            "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "tb/slice/rmap_slice_ref.sv",
  "macros": ["fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/rmap_slice/setup.tcl", "sdc": ["constraints/rmap_slice.func.sdc"]},
  "goal": {"figure": "bench_lookup_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
