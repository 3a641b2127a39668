{
  "top": "pte",
  "files": [
    "build/b3/source/rtl/reset_synchronizer.sv",
    "build/b3/source/rtl/time_register.sv",
    "build/b3/source/rtl/clock_gate.sv",
    "build/b3/source/rtl/sram_256x34.sv",
    "build/b3/source/rtl/sram_256x64.sv",
    "build/b3/source/rtl/regfile_64x64.sv",
    "build/b3/source/rtl/init_sequencer.sv",
    "build/b3/source/rtl/csr_block.sv",
    "build/b3/source/rtl/core_bridge.sv",
    "build/b3/source/rtl/event_counters.sv",
    "build/b3/source/rtl/entropy_table.sv",
    "build/b3/source/rtl/slot_free_list.sv",
    "build/b3/source/rtl/slot_table.sv",
    "build/b3/source/rtl/probe_generator.sv",
    "build/b3/source/rtl/match_lane.sv",
    "build/b3/source/rtl/timeout_scanner.sv",
    "build/b3/source/rtl/event_crossbar.sv",
    "build/b3/source/rtl/path_filter.sv",
    "build/b3/source/rtl/health_unit.sv",
    "build/b3/source/rtl/bitmap_port.sv",
    "build/b3/source/rtl/pte.sv"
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
      "build/b3/source/tb/pte_model.sv",
      "build/b3/source/tb/pte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst +then=ready_dips",
      "+test=slot_races +then=pool_rate +rate_seed=1",
      "+test=health",
      "+test=same_bank",
      "+test=core_reset +then=axi_phase",
      "+test=axi_reset +then=pool_rate +rate_quiet=1 +rate_seed=2",
      "+test=both_resets +seed=3 +then=lane_rate +rate_seed=3",
      "+test=backpressure",
      "+test=random +seed=1 +then=lane_rate +rate_quiet=1 +rate_seed=34",
      "+test=health_rate",
      "+test=filter_shift_race"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/b3/source/tb/pte_model.sv",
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
