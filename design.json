{
  "top": "lofa_iwf",
  "files": ["rtl/lofa_pkg.sv", "rtl/lofa_iwf.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "ref_clk", "period_ns": 6.4, "target_ns": 6.4}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ref_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "lofa_iwf_tb", "files": ["tb/lofa_iwf_tb.sv"], "inc": [], "data": [], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/specification.rst",
  "model": "model/lofa_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/lofa_iwf.mk", "sdc": ["constraints/lofa_iwf_func.sdc"]},
  "goal": {"figure": "bench_lane_beats_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
