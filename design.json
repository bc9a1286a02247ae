{
  "top": "alabaster_pcg",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/pcg_lane.sv",
    "rtl/pcg_reduce.sv",
    "rtl/pcg_vector.sv",
    "rtl/pcg_scalar.sv",
    "rtl/pcg_ahb.sv",
    "rtl/pcg_bridge.sv",
    "rtl/pcg_regs.sv",
    "rtl/pcg_input.sv",
    "rtl/pcg_sequencer.sv",
    "rtl/pcg_output.sv",
    "rtl/alabaster_pcg.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.299, "target_ns": 7.299},
    {"port": "hclk", "period_ns": 12.5, "target_ns": 12.5}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "alabaster_pcg_tb",
    "files": ["tb/axis_rules.sv", "tb/ahb_lite_rules.sv", "tb/alabaster_pcg_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=patch_max",
      "+test=full_scale",
      "+test=parity",
      "+test=late",
      "+test=strobes",
      "+test=breakdown",
      "+test=resets",
      "+test=reset_sweep",
      "+test=registers",
      "+test=late +seed=7 +verilator+rand+reset+2",
      "+test=reset_sweep +seed=5"
    ]
  },

  "spec": "doc/specification.rst",
  "model": "model/pcg_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/alabaster_pcg_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
