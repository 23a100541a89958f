{
  "top": "topaz_auc",
  "files": ["rtl/common/topaz_pkg.sv", "rtl/common/*.sv", "rtl/slice/*.sv", "rtl/dist/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axil_rst_n", "active": "low"}],
  "bench": {
    "top": "topaz_auc_tb",
    "files": ["model/topaz_ref_model.sv", "tb/topaz_tb_pkg.sv", "tb/topaz_bank_model.sv", "tb/topaz_axil_master.sv",
              "tb/topaz_flit_source.sv", "tb/topaz_scoreboard.sv", "tb/topaz_auc_tb.sv"],
    "plusargs": ["+test=workload", "+test=stride", "+test=sequential", "+test=hot", "+test=directed",
                 "+test=core_reset", "+test=reg_reset", "+test=reset_length +verilator+rand+reset+2",
                 "+test=reset_phase", "+test=registers", "+test=random +seed=1", "+test=random +seed=2"],
    "seconds": 4
  },
  "spec": "doc/plan.rst",
  "model": "model/topaz_ref_model.sv",
  "macros": ["fakeregfile_64x64", "topaz_dist", "topaz_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/topaz_auc/config.mk", "sdc": ["constraints/topaz_auc/func.sdc"]},
  "goal": {"figure": "bench_rmw_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
