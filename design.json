{
  "top": "tpmi_slice",
  "files": [
    "rtl/tpmi_pkg.sv",
    "rtl/tpmi_sync.sv",
    "rtl/tpmi_clock_gate.sv",
    "rtl/tpmi_sram_256x64.sv",
    "rtl/tpmi_sram_128x64.sv",
    "rtl/tpmi_lane_channel.sv",
    "rtl/tpmi_lane_derotator.sv",
    "rtl/tpmi_lane_detector.sv",
    "rtl/tpmi_lane_filter.sv",
    "rtl/tpmi_lane_occasion.sv",
    "rtl/tpmi_lane_result.sv",
    "rtl/tpmi_lane_rotator.sv",
    "rtl/tpmi_lane_rotator_table.sv",
    "rtl/tpmi_lane_row_input.sv",
    "rtl/tpmi_lane_scorer.sv",
    "rtl/tpmi_lane_tracker.sv",
    "rtl/tpmi_lane.sv",
    "rtl/tpmi_top_beat_stage.sv",
    "rtl/tpmi_top_clear_masks.sv",
    "rtl/tpmi_top_config.sv",
    "rtl/tpmi_top_distribution.sv",
    "rtl/tpmi_top_ingress.sv",
    "rtl/tpmi_top_parser.sv",
    "rtl/tpmi_top_order_runs.sv",
    "rtl/tpmi_top_order_stage.sv",
    "rtl/tpmi_top_readback.sv",
    "rtl/tpmi_top_reset_bypass.sv",
    "rtl/tpmi_top_reset.sv",
    "rtl/tpmi_top_result_order.sv",
    "rtl/tpmi_top_result_stage.sv",
    "rtl/tpmi_top_results_queue.sv",
    "rtl/tpmi_top_router.sv",
    "rtl/tpmi_top_status.sv",
    "rtl/tpmi_top_tap.sv",
    "rtl/tpmi_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ing",
      "period_ns": 1.3563,
      "target_ns": 1.3563
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ing_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpmi_slice_tb",
    "files": [
      "tb/tpmi_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/slice"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +ready=always",
      "+case=adjacent +ready=toggle",
      "+case=backlog_joined +ready=always",
      "+case=series +ready=random",
      "+case=sparse +ready=toggle",
      "+case=lost_order_kept +ready=random",
      "+case=stall_order +ready=stall",
      "+case=hold_ready +ready=toggle",
      "+case=overflow +ready=random",
      "+case=reset_core +ready=random",
      "+case=reset_ingress +ready=always",
      "+case=reset_both +ready=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tpmi_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "tpmi_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rows_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Digital Front End Transition Board Design Report, section 3.1 FIFO Buffer Design (elastic buffer)",
      "CMS FED Delay FPGA firmware description, section 3 Serial Command Interface and Control (packet format)",
      "Memory kernel development of the Active Buffer (row-aligned buffering)"
    ]
  }
}
