{
  "top": "runnel_chip",
  "files": [
    "rtl/vlane_pkg.sv",
    "rtl/sync_bits.sv",
    "rtl/async_fifo.sv",
    "rtl/ll_copy.sv",
    "rtl/cb_asm.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_mux.sv",
    "rtl/error_flags.sv",
    "rtl/flag_events.sv",
    "rtl/hlift_product.sv",
    "rtl/hlift_predict.sv",
    "rtl/hlift_scale.sv",
    "rtl/hlift_update.sv",
    "rtl/hlift.sv",
    "rtl/ll_buf.sv",
    "rtl/mem_1p_256x64.sv",
    "rtl/mem_2p_256x32.sv",
    "rtl/out_link.sv",
    "rtl/pix_in.sv",
    "rtl/reset_sync.sv",
    "rtl/row_release.sv",
    "rtl/row_sched.sv",
    "rtl/vlane_decode.sv",
    "rtl/vlane_product.sv",
    "rtl/vlane_reversible.sv",
    "rtl/vlane_step.sv",
    "rtl/vlane.sv",
    "rtl/runnel_core.sv",
    "rtl/runnel_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.407, "target_ns": 7.407},
    {"port": "pix_clk", "period_ns": 11.111, "target_ns": 11.111},
    {"port": "out_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "runnel_tb",
    "files": ["tb/runnel_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=lossless53",
      "+test=l1_97",
      "+test=l5_97",
      "+test=cfgchange",
      "+test=frame_short",
      "+test=hold",
      "+test=core_stop",
      "+test=out_reset",
      "+test=first_cycle",
      "+test=core_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/runnel_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "vlane"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings_runnel.tcl", "sdc": ["constraints/runnel_func.sdc"]},
  "goal": {"figure": "bench_row_cycles", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": ["X. Zhao, High Efficiency Coarse-Grained Customised Dynamically Reconfigurable Architecture for Digital Image Processing and Compression Technologies, PhD thesis, University of Edinburgh, 2011, section 5.2"]
  }
}
