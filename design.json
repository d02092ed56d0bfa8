{
  "top": "chirk_chest",
  "files": [
    "rtl/chest_clock_gate.sv",
    "rtl/chest_sync.sv",
    "rtl/chest_reset_sync.sv",
    "rtl/chest_metal_bit.sv",
    "rtl/chest_sram_1p_256x32.sv",
    "rtl/chest_sram_1p_256x64.sv",
    "rtl/chest_sram_2p_256x32.sv",
    "rtl/chest_recip.sv",
    "rtl/chest_column.sv",
    "rtl/chest_lane_sequencer.sv",
    "rtl/chest_lane.sv",
    "rtl/chest_rx_buffer.sv",
    "rtl/chest_ref_buffer.sv",
    "rtl/chest_seed.sv",
    "rtl/chest_regressor.sv",
    "rtl/chest_sched.sv",
    "rtl/chest_output.sv",
    "rtl/chest_regs_sender.sv",
    "rtl/chest_regs_receiver.sv",
    "rtl/chest_regs.sv",
    "rtl/chirk_chest.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "fab_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chirk_chest_tb",
    "files": [
      "tb/chest_tb_ahb_checker.sv",
      "tb/chest_tb_stream_checker.sv",
      "tb/chirk_chest_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_cross",
      "+test=lengths,lag,lambda,tap_sum,pi_range",
      "+test=zeros",
      "+test=partial_unpaired",
      "+test=longpacket",
      "+test=hold",
      "+test=hold_cross"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chest_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
