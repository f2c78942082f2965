{
  "top": "rmap_top",
  "files": ["rtl/common/*.v", "rtl/slice/*.v", "rtl/top/*.v"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
             {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {"top": "rmap_top_tb", "files": ["tb/top/rmap_top_ref.sv", "tb/top/rmap_top_tb.sv"], "inc": ["tb/top"], "data": [], "seconds": 20,
            "plusargs": ["+test=workload", "+test=race", "+test=race +seed=2", "+test=overlap", "+test=owners",
                         "+test=walk", "+test=flush", "+test=flush +seed=2", "+test=registers",
                         "+test=resets", "+test=resets +seed=2", "+test=resets +seed=3"]},
  "spec": "doc/interface.rst",
  "model": "tb/top/rmap_top_ref.sv",
  "macros": ["rmap_slice", "fakeram7_128x64", "fakeram7_64x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/rmap_top/setup.tcl", "sdc": ["constraints/rmap_top.func.sdc"]},
  "goal": {"figure": "bench_invalidate_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
