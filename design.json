{
  "top": "wainscot_trs",
  "files": [
    "rtl/wtrs_pkg.sv",
    "rtl/wtrs_est_pkg.sv",
    "rtl/wtrs_sram_512x64.sv",
    "rtl/wtrs_sram_256x64.sv",
    "rtl/wtrs_clock_gate.sv",
    "rtl/wtrs_sync.sv",
    "rtl/wtrs_reset_sync.sv",
    "rtl/wtrs_pix_in.sv",
    "rtl/wtrs_kernel_weights.sv",
    "rtl/wtrs_kernel_lane.sv",
    "rtl/wtrs_kernel_group.sv",
    "rtl/wtrs_xs_resampler.sv",
    "rtl/wtrs_line_buffer.sv",
    "rtl/wtrs_is_fifo.sv",
    "rtl/wtrs_is_resampler.sv",
    "rtl/wtrs_pix_out.sv",
    "rtl/wtrs_est_stream.sv",
    "rtl/wtrs_kf_sequencer.sv",
    "rtl/wtrs_kf_mac.sv",
    "rtl/wtrs_kf_divider.sv",
    "rtl/wtrs_kf_regfile.sv",
    "rtl/wtrs_estimator.sv",
    "rtl/wtrs_traj_store.sv",
    "rtl/wtrs_ahb_core.sv",
    "rtl/wtrs_ahb_regs.sv",
    "rtl/wainscot_trs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "wainscot_trs_tb",
    "files": [
      "model/wtrs_model_pkg.sv",
      "tb/wtrs_tb_if.sv",
      "tb/wtrs_bench_pkg.sv",
      "tb/wainscot_trs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=half_width",
      "+test=idle",
      "+test=swaths",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=config",
      "+test=window",
      "+test=random +seed=1",
      "+test=ahb",
      "+test=crossings +period_ns=32.0",
      "+test=correlation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wtrs_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}