{
  "top": "gfr",
  "files": ["rtl/gfr.v", "rtl/gfr_aligner.v", "rtl/gfr_clk_gate.v", "rtl/gfr_clk_mux.v", "rtl/gfr_clk_or.v", "rtl/gfr_clkctl.v", "rtl/gfr_clkctl_leg.v", "rtl/gfr_egress.v", "rtl/gfr_event_fifo.v", "rtl/gfr_ingress.v", "rtl/gfr_parser.v", "rtl/gfr_reasm.v", "rtl/gfr_reasm_replay.v", "rtl/gfr_record.v", "rtl/gfr_record_bank.v", "rtl/gfr_regs.v", "rtl/gfr_regs_core.v", "rtl/gfr_regs_port.v", "rtl/gfr_rst_sync.v", "rtl/gfr_sram_256x128.v", "rtl/gfr_sync.v", "rtl/gfr_teid.v", "rtl/gfr_teid_hash.v", "rtl/gfr_update.v", "rtl/gfr_update_unhash.v"],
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
            "plusargs": ["+test=workload",
                         "+test=mixed +seed=1",
                         "+test=rate +seed=2",
                         "+test=cp +seed=3",
                         "+test=records +seed=4",
                         "+test=resets_r400 +seed=5",
                         "+test=resets_r200 +seed=6",
                         "+test=reset_len +seed=7",
                         "+test=frag +seed=8",
                         "+test=spacing +seed=9",
                         "+test=replay +seed=10"]},
  "spec": "doc/plan.rst",
  "model": "model/gfr_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/gfr_R400.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
