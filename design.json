{
  "top": "fse",
  "files": [
    "rtl/fse_sine_table.sv",
    "rtl/fse_sync.sv",
    "rtl/fse_reset_sync.sv",
    "rtl/fse_clock_gate.sv",
    "rtl/fse_sram.sv",
    "rtl/fse_slot_buffer.sv",
    "rtl/fse_sample_writer.sv",
    "rtl/fse_passthrough.sv",
    "rtl/fse_ring_node.sv",
    "rtl/fse_ring_regs.sv",
    "rtl/fse_config_sync.sv",
    "rtl/fse_complex_multiplier.sv",
    "rtl/fse_tap_bank.sv",
    "rtl/fse_regressor.sv",
    "rtl/fse_filter_lane.sv",
    "rtl/fse_filter_sum.sv",
    "rtl/fse_phase_tracker.sv",
    "rtl/fse_lms_lane.sv",
    "rtl/fse_soft_output.sv",
    "rtl/fse_sequencer.sv",
    "rtl/fse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fse_tb",
    "files": [
      "tb/fse_tb_bus.sv",
      "tb/fse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall +seed=1",
      "+test=stall +seed=2",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=overrun +long_stall",
      "+test=misaligned",
      "+test=cfo",
      "+test=config_alt",
      "+test=passthrough",
      "+test=overdrive"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fse_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/fse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
