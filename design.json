{
  "top": "acq_top",
  "files": [
    "rtl/acq_broadcast.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_tp_mem.sv",
    "rtl/part_accumulator.sv",
    "rtl/part_complex_multiply.sv",
    "rtl/part_fft_butterfly.sv",
    "rtl/part_fft.sv",
    "rtl/part_pass_control.sv",
    "rtl/part_power.sv",
    "rtl/part_sine_table.sv",
    "rtl/part_rotator.sv",
    "rtl/part_screen.sv",
    "rtl/acq_part.sv",
    "rtl/search_control.sv",
    "rtl/search_bit_decision.sv",
    "rtl/search_code_generator.sv",
    "rtl/search_phase_table.sv",
    "rtl/search_word_sum.sv",
    "rtl/search_despreader.sv",
    "rtl/search_detection_format.sv",
    "rtl/search_interpolator.sv",
    "rtl/search_chip_sum.sv",
    "rtl/search_matched_filter.sv",
    "rtl/search_merge.sv",
    "rtl/search_pass_sequencer.sv",
    "rtl/acq_search.sv",
    "rtl/acq_sp_mem.sv",
    "rtl/fe_capture.sv",
    "rtl/acq_sync2.sv",
    "rtl/fe_fifo.sv",
    "rtl/fe_halfband.sv",
    "rtl/fe_parser.sv",
    "rtl/fe_receiver.sv",
    "rtl/fe_ring_writer.sv",
    "rtl/top_config.sv",
    "rtl/top_report.sv",
    "rtl/top_snapshot.sv",
    "rtl/top_front.sv",
    "rtl/top_passthrough.sv",
    "rtl/top_resets.sv",
    "rtl/acq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_fe",
      "period_ns": 32.552,
      "target_ns": 32.552
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_tb",
    "files": [
      "tb/acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=boundary +seed=2",
      "+test=phases +seed=3",
      "+test=early_start +seed=4",
      "+test=config_during_search +seed=5",
      "+test=backpressure +seed=6",
      "+test=reset_fe +seed=7 +then=cut_count",
      "+test=reset_core +seed=8",
      "+test=fe_reset_capture +seed=9",
      "+test=passthrough +seed=10",
      "+test=partitions +seed=11 +ready_percent=30",
      "+test=stop +seed=12 +timeout_us=9000"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "acq_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/acq_top/config.mk",
    "sdc": [
      "constraints/acq_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
