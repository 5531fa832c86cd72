{
  "top": "gfr",
  "files": ["rtl/gfr.v"],
  "inc": ["rtl"],
  "clocks": [
    {"port": "pll_a_clk", "period_ns": 0.853333, "target_ns": 0.853333},
    {"port": "pll_b_clk", "period_ns": 1.706667, "target_ns": 1.706667},
    {"port": "cp_clk",    "period_ns": 2.0,      "target_ns": 2.0},
    {"port": "reg_clk",   "period_ns": 10.0,     "target_ns": 10.0},
    {"port": "scan_clk",  "period_ns": 10.0,     "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cp_rst_n",  "active": "low", "sync": false},
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {"top": "gfr_tb", "files": ["tb/gfr_tb.sv"], "inc": ["tb"], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/plan.rst",
  "model": "model/gfr_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/gfr_R400.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
