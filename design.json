{
  "top": "walrus_mdm",
  "files": [
    "rtl/adc_capture.sv",
    "rtl/apb_bridge.sv",
    "rtl/carrier_loop.sv",
    "rtl/channel_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/code_dll.sv",
    "rtl/data_demod.sv",
    "rtl/derandomizer.sv",
    "rtl/farrow_interpolator.sv",
    "rtl/frame_sync.sv",
    "rtl/halfband_decimator.sv",
    "rtl/ldpc_cnu.sv",
    "rtl/ldpc_ctrl.sv",
    "rtl/ldpc_decoder.sv",
    "rtl/ldpc_load.sv",
    "rtl/ldpc_output.sv",
    "rtl/ldpc_qstore.sv",
    "rtl/ldpc_rotate.sv",
    "rtl/ldpc_schedule.sv",
    "rtl/ldpc_state.sv",
    "rtl/matched_filter.sv",
    "rtl/mdm_regs.sv",
    "rtl/nco_sincos.sv",
    "rtl/pn_generator.sv",
    "rtl/reset_sequence.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_reset.sv",
    "rtl/walrus_mdm.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "walrus_mdm_tb",
    "files": [
      "tb/apb_master.sv",
      "tb/axis_sink.sv",
      "tb/adc_source.sv",
      "tb/walrus_mdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=ready +seed=1",
      "+test=stream",
      "+test=resets",
      "+test=resets +pclk_start_ns=12.6",
      "+test=clipped",
      "+test=errors",
      "+test=short_reset",
      "+test=turnaround",
      "+test=reset_beat",
      "+test=early_stop"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Designing Scalable Wireless Application-Specific Accelerators Using PICO High Level Synthesis (DesignCon 2010)",
      "IEEE Std 802.16e-2005, clause 8.4.9.2.5"
    ]
  }
}
