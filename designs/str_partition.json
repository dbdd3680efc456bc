{
  "top": "str_partition",
  "files": [
    "rtl/str_pkg.sv",
    "rtl/str_saturate.sv",
    "rtl/str_clock_gate.sv",
    "rtl/str_scheduler.sv",
    "rtl/str_context.sv",
    "rtl/str_bank_reader.sv",
    "rtl/str_farrow.sv",
    "rtl/str_skirt_cancel.sv",
    "rtl/str_gardner.sv",
    "rtl/str_loop_filter.sv",
    "rtl/str_slicer.sv",
    "rtl/str_skirt_scale.sv",
    "rtl/str_squelch.sv",
    "rtl/str_regenerator.sv",
    "rtl/str_skirt_writer.sv",
    "rtl/str_skirt_buffer.sv",
    "rtl/str_response_table.sv",
    "rtl/str_symbol_queue.sv",
    "rtl/str_sync.sv",
    "rtl/str_partition_regs.sv",
    "rtl/str_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "str_tb",
    "files": [
      "rtl/str_reset_sync.sv",
      "rtl/str_sample_writer.sv",
      "rtl/str_cordic.sv",
      "rtl/str_timing_estimator.sv",
      "rtl/str_reg_port.sv",
      "rtl/str_reg_block.sv",
      "rtl/str_symbol_merge.sv",
      "rtl/str_bank.sv",
      "rtl/str_skirt_relay.sv",
      "rtl/str_top.sv",
      "build/bench/tb/str_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "instance": "dut.u_part0",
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
      "+test=release +case=squelch_half_levels,squelch_half_edges,squelch_half_reprogram,squelch_release_exact,squelch_release_hold,squelch_release_odd,squelch_release_small,squelch_release_length,squelch_release_load,squelch_release_write,squelch_release_reset,squelch_release_extreme,squelch_release_between,squelch_run_limit,weak_qpsk"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/str_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/str_partition.mk",
    "sdc": [
      "constraints/str_partition.func.sdc"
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
