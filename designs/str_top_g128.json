{
  "top": "str_top",
  "files": [
    "build/eco/metal/src/rtl/str_pkg.sv",
    "build/eco/metal/src/rtl/str_saturate.sv",
    "build/eco/metal/src/rtl/str_clock_gate.sv",
    "build/eco/metal/src/rtl/str_scheduler.sv",
    "build/eco/metal/src/rtl/str_context.sv",
    "build/eco/metal/src/rtl/str_bank_reader.sv",
    "build/eco/metal/src/rtl/str_farrow.sv",
    "build/eco/metal/src/rtl/str_skirt_cancel.sv",
    "build/eco/metal/src/rtl/str_gardner.sv",
    "build/eco/metal/src/rtl/str_loop_filter.sv",
    "build/eco/metal/src/rtl/str_slicer.sv",
    "build/eco/metal/src/rtl/str_skirt_scale.sv",
    "build/eco/metal/src/rtl/str_squelch.sv",
    "build/eco/metal/src/rtl/str_regenerator.sv",
    "build/eco/metal/src/rtl/str_skirt_writer.sv",
    "build/eco/metal/src/rtl/str_skirt_buffer.sv",
    "build/eco/metal/src/rtl/str_response_table.sv",
    "build/eco/metal/src/rtl/str_symbol_queue.sv",
    "build/eco/metal/src/rtl/str_partition_regs.sv",
    "build/eco/metal/src/rtl/str_partition.sv",
    "build/eco/metal/src/rtl/str_sync.sv",
    "build/eco/metal/src/rtl/str_reset_sync.sv",
    "build/eco/metal/src/rtl/str_sample_writer.sv",
    "build/eco/metal/src/rtl/str_cordic.sv",
    "build/eco/metal/src/rtl/str_timing_estimator.sv",
    "build/eco/metal/src/rtl/str_reg_port.sv",
    "build/eco/metal/src/rtl/str_reg_block.sv",
    "build/eco/metal/src/rtl/str_symbol_merge.sv",
    "build/eco/metal/src/rtl/str_bank.sv",
    "build/eco/metal/src/rtl/str_skirt_relay.sv",
    "build/eco/metal/src/rtl/str_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "clk_reg",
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
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "str_tb",
    "files": [
      "build/eco/metal/src/tb/str_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=regmap",
      "+test=neighbors",
      "+test=allstart",
      "+test=slip",
      "+test=misorder",
      "+test=overrun",
      "+test=rst_n +squelch_case=squelch_half_reset,squelch_release_reset",
      "+test=rst_reg +case=clamp +squelch_case=squelch_half_reset,squelch_release_reset",
      "+test=short",
      "+test=release"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/str_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "str_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/str_top_g128.mk",
    "sdc": [
      "constraints/str_top_g128.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
