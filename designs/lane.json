{
  "top": "tpmi_lane",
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
    "rtl/tpmi_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tpmi_lane_tb",
    "files": [
      "tb/tpmi_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=series +taken=slow",
      "+case=capacity",
      "+case=slots",
      "+case=closing_burst",
      "+case=abort_and_restart",
      "+case=faint",
      "+case=abort_tail",
      "+case=store_timing",
      "+case=lost_groups_readback +taken=slow",
      "+case=slots +gaps=random +first_gap=150 +seed=2",
      "+case=abort_and_restart +taken=slow +gaps=random +first_gap=150 +seed=4",
      "+case=config_midway +taken=slow +gaps=random +first_gap=150 +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tpmi_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_occasion_cycles",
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
