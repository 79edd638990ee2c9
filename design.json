{
  "top": "turtledove_exc",
  "files": [
    "rtl/dsp_constants_pkg.sv",
    "rtl/ifft_order_pkg.sv",
    "rtl/adapt_engine.sv",
    "rtl/adapt_loop.sv",
    "rtl/amplitude_index.sv",
    "rtl/async_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/control.sv",
    "rtl/converter_port.sv",
    "rtl/frame_buffer.sv",
    "rtl/frame_position_counter.sv",
    "rtl/gain_table.sv",
    "rtl/halfband_filter.sv",
    "rtl/ifft_datapath.sv",
    "rtl/ifft_engine.sv",
    "rtl/ifft_walker.sv",
    "rtl/pn_header.sv",
    "rtl/predistorter.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1024x32.sv",
    "rtl/sram_1024x64.sv",
    "rtl/srrc_filter.sv",
    "rtl/stream_in.sv",
    "rtl/sync_bit.sv",
    "rtl/turtledove_exc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "conv_clk",
      "period_ns": 33.068,
      "target_ns": 33.068
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "conv_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "turtledove_exc_tb",
    "files": [
      "tb/pa_loop.sv",
      "tb/turtledove_exc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=capacity +conv_ns=27.8",
      "+test=two_blocks +conv_phase_ns=11.3",
      "+test=pn945",
      "+test=mode_switch",
      "+test=registers",
      "+test=stalls +in_stall=30 +sts_stall=40 +seed=3",
      "+test=frames",
      "+test=missed +hold_line=1890 +hold_cycles=20000",
      "+test=core_reset",
      "+test=conv_reset +conv_reset_at=42000",
      "+test=capture_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/turtledove_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
