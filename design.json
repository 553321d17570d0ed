{
  "top": "nance_dfe",
  "files": [
    "rtl/dfe_sync.sv",
    "rtl/dfe_reset_sync.sv",
    "rtl/dfe_clock_gate.sv",
    "rtl/dfe_sram_1p256x64.sv",
    "rtl/dfe_sram_2p256x32.sv",
    "rtl/dfe_booth_rows.sv",
    "rtl/dfe_csa_tree.sv",
    "rtl/dfe_apb_regs.sv",
    "rtl/dfe_bank.sv",
    "rtl/dfe_burst_buffer.sv",
    "rtl/dfe_cfg_apb.sv",
    "rtl/dfe_cfg_core.sv",
    "rtl/dfe_core.sv",
    "rtl/dfe_input.sv",
    "rtl/dfe_lane.sv",
    "rtl/dfe_microcode.sv",
    "rtl/dfe_operand_net.sv",
    "rtl/dfe_output.sv",
    "rtl/dfe_pair_control.sv",
    "rtl/dfe_priority_encoder.sv",
    "rtl/dfe_recip.sv",
    "rtl/dfe_regressor.sv",
    "rtl/dfe_round_adder.sv",
    "rtl/dfe_scalar.sv",
    "rtl/dfe_sequencer.sv",
    "rtl/dfe_slicer.sv",
    "rtl/dfe_split_adder.sv",
    "rtl/nance_dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nance_dfe_tb",
    "files": [
      "tb/nance_dfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=backpressure +seed=1 +case=backpressure",
      "+test=registers +seed=1",
      "+test=core_reset +seed=1 +case=reset",
      "+test=apb_reset +seed=1 +case=reset",
      "+test=reset_sweep +seed=1 +case=commit +case2=commit_alt",
      "+test=reset_sweep +seed=2 +case=commit +case2=commit_alt",
      "+test=drops +seed=1 +case=drop",
      "+test=rescue +case=rescue",
      "+test=low_level +case=low_level",
      "+test=commit_race +seed=1 +case=commit +case2=commit_alt",
      "+test=decisions +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/core.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/nance_dfe.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}