{
  "top": "csm",
  "files": ["rtl/csm_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "csm_tb", "files": [], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/specification.rst",
  "model": "model/csm_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "frame_cycles_at_two_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": ["the smolarith API documentation, section Division"]}
}
