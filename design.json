{
  "top": "swale_dmc",
  "files": [
    "rtl/dmc_sync.sv",
    "rtl/dmc_reset_sync.sv",
    "rtl/dmc_icg.sv",
    "rtl/dmc_sram_desc.sv",
    "rtl/dmc_sram_mr.sv",
    "rtl/dmc_sram_delay.sv",
    "rtl/dmc_sram_log.sv",
    "rtl/dmc_sram_tt.sv",
    "rtl/dmc_countdown.sv",
    "rtl/dmc_intake.sv",
    "rtl/dmc_queue.sv",
    "rtl/dmc_picker.sv",
    "rtl/dmc_bank.sv",
    "rtl/dmc_chan_timing.sv",
    "rtl/dmc_refresh.sv",
    "rtl/dmc_mrw.sv",
    "rtl/dmc_command.sv",
    "rtl/dmc_train.sv",
    "rtl/dmc_channel.sv",
    "rtl/dmc_fsw.sv",
    "rtl/dmc_regs.sv",
    "rtl/dmc_ring_node.sv",
    "rtl/swale_dmc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "swale_dmc_tb",
    "files": [
      "model/swale_model_pkg.sv",
      "model/dram_protocol_pkg.sv",
      "model/tag_scoreboard_pkg.sv",
      "tb/soc_clock_controller.sv",
      "tb/ring_master.sv",
      "tb/phy_model.sv",
      "tb/request_driver.sv",
      "tb/swale_dmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset +seed=1",
      "+test=core_reset +seed=2",
      "+test=ring_reset",
      "+test=switch",
      "+test=switch_fail",
      "+test=parity",
      "+test=order",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=refresh"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/swale_model_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeram7_256x32",
    "fakeram7_256x34",
    "fakeram7_64x21",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bus_util_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
