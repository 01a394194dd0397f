{
  "top": "iliamna_pc_2l",
  "files": [
    "rtl/iliamna_pc.v",
    "rtl/iliamna_pc_2l.v",
    "rtl/pc_bin_lane.v",
    "rtl/pc_clock_gate.v",
    "rtl/pc_complex_multiplier.v",
    "rtl/pc_config.v",
    "rtl/pc_delay_line.v",
    "rtl/pc_front.v",
    "rtl/pc_input_fifo.v",
    "rtl/pc_output_stage.v",
    "rtl/pc_output_unit.v",
    "rtl/pc_reset_sync.v",
    "rtl/pc_round_half_even.v",
    "rtl/pc_saturate.v",
    "rtl/pc_sequencer.v",
    "rtl/pc_sram_2p.v",
    "rtl/pc_stage_one.v",
    "rtl/pc_stage_two.v",
    "rtl/pc_stage_two_round.v",
    "rtl/pc_stage_two_twiddle_multiplier.v",
    "rtl/pc_twiddle_multiplier.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "iliamna_pc_2l_tb",
    "files": [
      "tb/iliamna_pc_2l_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=backpressure +seed=3",
      "+test=wait_valid",
      "+test=gaps",
      "+test=config",
      "+test=windows",
      "+test=overflow",
      "+test=fullscale",
      "+test=reset",
      "+test=commit_freeze"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/iliamna_pc.flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
