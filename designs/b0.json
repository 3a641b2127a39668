{
  "top": "pte",
  "files": [
    "rtl/reset_synchronizer.sv",
    "rtl/time_register.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x34.sv",
    "rtl/sram_256x64.sv",
    "rtl/regfile_64x64.sv",
    "rtl/init_sequencer.sv",
    "rtl/csr_block.sv",
    "rtl/core_bridge.sv",
    "rtl/event_counters.sv",
    "rtl/entropy_table.sv",
    "rtl/slot_free_list.sv",
    "rtl/slot_table.sv",
    "rtl/probe_generator.sv",
    "rtl/match_lane.sv",
    "rtl/timeout_scanner.sv",
    "rtl/event_crossbar.sv",
    "rtl/path_filter.sv",
    "rtl/health_unit.sv",
    "rtl/bitmap_port.sv",
    "rtl/pte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axi_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pte_tb",
    "files": [
      "tb/pte_model.sv",
      "tb/pte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=ready_dips",
      "+test=slot_races",
      "+test=health",
      "+test=same_bank",
      "+test=axi_phase",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets +seed=3",
      "+test=backpressure",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/pte_model.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
