{
  "top": "crb_top",
  "files": [
    "rtl/crb_pkg.sv",
    "rtl/crb_sync.sv",
    "rtl/crb_reset_sync.sv",
    "rtl/crb_core_reset_sync.sv",
    "rtl/crb_clock_gate.sv",
    "rtl/crb_clock_mux.sv",
    "rtl/crb_sram_sp.sv",
    "rtl/crb_sram_tp.sv",
    "rtl/crb_part_code.sv",
    "rtl/crb_part_lane.sv",
    "rtl/crb_part_lms.sv",
    "rtl/crb_part_datapath.sv",
    "rtl/crb_part_bank.sv",
    "rtl/crb_part_scheduler.sv",
    "rtl/crb_part_column.sv",
    "rtl/crb_part_bist.sv",
    "rtl/crb_part_gates.sv",
    "rtl/crb_part.sv",
    "rtl/crb_top_regs.sv",
    "rtl/crb_top_bridge.sv",
    "rtl/crb_top_bist.sv",
    "rtl/crb_top_sequencer.sv",
    "rtl/crb_top_tap.sv",
    "rtl/crb_top_output.sv",
    "rtl/crb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_cfg",
      "period_ns": 14.284,
      "target_ns": 14.284
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "crb_tb",
    "files": [
      "tb/crb_tb_pkg.sv",
      "tb/crb_axi_master.sv",
      "tb/crb_array_model.sv",
      "tb/crb_pixel_monitor.sv",
      "tb/crb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=window",
      "+test=overrun,closesync +seed=8",
      "+test=flat",
      "+test=colvalid",
      "+test=reset,resetentry +seed=1",
      "+test=sweep +seed=4",
      "+test=coef +seed=2",
      "+test=bist +seed=3",
      "+test=cancel +seed=5",
      "+test=frames +seed=6",
      "+test=unmapped +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/crb_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "crb_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/crb_top/config.mk",
    "sdc": [
      "constraints/crb_top_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
