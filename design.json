{
  "top": "minium_dbe",
  "files": [
    "rtl/dbe_pkg.sv",
    "rtl/dbe_sync.sv",
    "rtl/dbe_reset_sync.sv",
    "rtl/dbe_clock_gate.sv",
    "rtl/dbe_clock_mux.sv",
    "rtl/dbe_sram_256x64.sv",
    "rtl/dbe_regfile_128x64.sv",
    "rtl/dbe_lane_rx.sv",
    "rtl/dbe_eb_read.sv",
    "rtl/dbe_deskew.sv",
    "rtl/dbe_flit_stage.sv",
    "rtl/dbe_intake.sv",
    "rtl/dbe_context_bank.sv",
    "rtl/dbe_context_store.sv",
    "rtl/dbe_ack_merge.sv",
    "rtl/dbe_barrier_table.sv",
    "rtl/dbe_retire_scanner.sv",
    "rtl/dbe_completion_builder.sv",
    "rtl/dbe_regs.sv",
    "rtl/dbe_control.sv",
    "rtl/minium_dbe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "lane_rclk0", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "lane_rclk1", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "lane_rclk2", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "lane_rclk3", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "test_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false},
    {"port": "lane0_rst_n", "active": "low", "sync": false},
    {"port": "lane1_rst_n", "active": "low", "sync": false},
    {"port": "lane2_rst_n", "active": "low", "sync": false},
    {"port": "lane3_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "minium_dbe_tb",
    "files": ["model/dbe_model_pkg.sv", "tb/minium_dbe_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=stall",
      "+test=core_reset",
      "+test=lane_reset",
      "+test=resets",
      "+test=skew",
      "+test=cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dbe_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
