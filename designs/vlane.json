{
  "top": "vlane",
  "files": [
    "rtl/vlane_pkg.sv",
    "rtl/mem_2p_256x32.sv",
    "rtl/vlane_decode.sv",
    "rtl/vlane_product.sv",
    "rtl/vlane_reversible.sv",
    "rtl/vlane_step.sv",
    "rtl/vlane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.407, "target_ns": 7.407}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "runnel_tb",
    "files": [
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
      "rtl/out_link.sv",
      "rtl/pix_in.sv",
      "rtl/reset_sync.sv",
      "rtl/row_release.sv",
      "rtl/row_sched.sv",
      "rtl/runnel_core.sv",
      "rtl/runnel_chip.sv",
      "tb/runnel_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_core.u_vlane0",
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
  "model": "model/lifting.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings_vlane.tcl", "sdc": ["constraints/vlane_func.sdc"]},
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": ["X. Zhao, High Efficiency Coarse-Grained Customised Dynamically Reconfigurable Architecture for Digital Image Processing and Compression Technologies, PhD thesis, University of Edinburgh, 2011, section 5.2"]
  }
}
