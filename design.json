{
  "top": "tarnow_pse",
  "files": [
    "rtl/pse_clock_gate.sv",
    "rtl/pse_reset_sync.sv",
    "rtl/pse_sync.sv",
    "rtl/pse_sram_512x64.sv",
    "rtl/pse_sram_256x64.sv",
    "rtl/pse_sample_writer.sv",
    "rtl/pse_bank_reader.sv",
    "rtl/pse_fit.sv",
    "rtl/pse_refit_select.sv",
    "rtl/pse_normalize.sv",
    "rtl/pse_read_skip.sv",
    "rtl/pse_pixel_pipe.sv",
    "rtl/pse_divide_step.sv",
    "rtl/pse_gradient.sv",
    "rtl/pse_curvature.sv",
    "rtl/pse_surface_delay.sv",
    "rtl/pse_surface.sv",
    "rtl/pse_axil_slave.sv",
    "rtl/pse_regs.sv",
    "rtl/pse_mbist.sv",
    "rtl/pse_passthrough.sv",
    "rtl/tarnow_pse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.843,
      "target_ns": 7.843
    },
    {
      "port": "clk_axi",
      "period_ns": 15.686,
      "target_ns": 15.686
    },
    {
      "port": "clk_fab",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_tarnow_pse",
    "files": [
      "model/pse_model_pkg.sv",
      "tb/pse_scene_pkg.sv",
      "tb/tb_tarnow_pse.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=lines",
      "+test=config_stream",
      "+test=reject",
      "+test=grazing",
      "+test=first_lines",
      "+test=axi_reset",
      "+test=mbist",
      "+test=tables",
      "+test=axi_races",
      "+test=restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pse_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tarnow_pse_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
