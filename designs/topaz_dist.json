{
  "top": "topaz_dist",
  "files": [
    "rtl/common/topaz_pkg.sv",
    "rtl/common/topaz_sram_64x64.sv",
    "rtl/dist/topaz_dist.sv",
    "rtl/dist/topaz_dist_counter.sv",
    "rtl/dist/topaz_dist_dispatch.sv",
    "rtl/dist/topaz_dist_fifo.sv",
    "rtl/dist/topaz_dist_pick.sv",
    "rtl/dist/topaz_dist_rank.sv",
    "rtl/dist/topaz_dist_regs.sv",
    "rtl/dist/topaz_dist_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "topaz_auc_tb",
    "files": [
      "rtl/slice/topaz_slice.sv",
      "rtl/slice/topaz_slice_alu.sv",
      "rtl/slice/topaz_slice_arbiter.sv",
      "rtl/slice/topaz_slice_credits.sv",
      "rtl/slice/topaz_slice_evict.sv",
      "rtl/slice/topaz_slice_front.sv",
      "rtl/slice/topaz_slice_fuse.sv",
      "rtl/slice/topaz_slice_inflight.sv",
      "rtl/slice/topaz_slice_input.sv",
      "rtl/slice/topaz_slice_queue.sv",
      "rtl/slice/topaz_slice_regs.sv",
      "rtl/common/topaz_clock_gate.sv",
      "rtl/common/topaz_sync.sv",
      "rtl/top/topaz_auc.sv",
      "rtl/top/topaz_axil_slave.sv",
      "rtl/top/topaz_cpl_adder.sv",
      "rtl/top/topaz_pt_stage.sv",
      "rtl/top/topaz_rb_bridge.sv",
      "rtl/top/topaz_reg_file.sv",
      "model/topaz_ref_model.sv",
      "tb/topaz_tb_pkg.sv",
      "tb/topaz_axil_master.sv",
      "tb/topaz_bank_model.sv",
      "tb/topaz_flit_source.sv",
      "tb/topaz_scoreboard.sv",
      "tb/topaz_auc_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_dist",
    "plusargs": [
      "+test=workload",
      "+test=stride",
      "+test=sequential",
      "+test=hot",
      "+test=directed",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_length",
      "+test=reset_phase",
      "+test=registers",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/topaz_dist/config.mk",
    "sdc": [
      "constraints/topaz_dist/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
