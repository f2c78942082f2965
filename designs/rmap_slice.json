{
  "top": "rmap_slice",
  "files": ["rtl/common/*.v", "rtl/slice/*.v"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "bench": {"top": "rmap_slice_tb", "files": ["tb/slice/rmap_slice_ref.sv", "tb/slice/rmap_slice_tb.sv"], "inc": ["tb/slice"], "data": [], "seconds": 15,
            "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=same_set", "+test=hazard", "+test=walk", "+test=full", "+test=ecc",
                         "+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
                         "+test=reset +seed=2 +verilator+rand+reset+2 +verilator+seed+23",
                         "+test=random +seed=3", "+test=random +seed=4", "+test=random +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
                         "+test=model_cases"]},
  "spec": "doc/interface.rst",
  "model": "tb/slice/rmap_slice_ref.sv",
  "macros": ["fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/rmap_slice/setup.tcl", "sdc": ["constraints/rmap_slice.func.sdc"]},
  "goal": {"figure": "bench_lookup_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
