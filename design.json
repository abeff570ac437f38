{
  "top": "calella_rmc",
  "files": [
    "rtl/rmc_pkg.sv",
    "rtl/rmc_sram_256x128.sv",
    "rtl/rmc_sram_256x64.sv",
    "rtl/rmc_sram_2048x39.sv",
    "rtl/rmc_clock_gate.sv",
    "rtl/rmc_sync.sv",
    "rtl/rmc_reset_sync.sv",
    "rtl/rmc_fifo.sv",
    "rtl/rmc_round_robin.sv",
    "rtl/rmc_credit_merge.sv",
    "rtl/rmc_issue.sv",
    "rtl/rmc_ring_node.sv",
    "rtl/rmc_counter.sv",
    "rtl/rmc_ring_regs.sv",
    "rtl/rmc_rtx_output.sv",
    "rtl/rmc_rtx_queue.sv",
    "rtl/rmc_slice_clear.sv",
    "rtl/rmc_slice_rotate.sv",
    "rtl/rmc_slice_slot_range.sv",
    "rtl/rmc_slice_issue.sv",
    "rtl/rmc_slice_first_zero.sv",
    "rtl/rmc_slice_lane.sv",
    "rtl/rmc_slice_min_tree.sv",
    "rtl/rmc_slice_result.sv",
    "rtl/rmc_slice_retransmit.sv",
    "rtl/rmc_slice_update.sv",
    "rtl/rmc_slice.sv",
    "rtl/rmc_timer_walker.sv",
    "rtl/calella_rmc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.854,
      "target_ns": 0.854
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "calella_rmc_tb",
    "files": [
      "model/rmc_reference_pkg.sv",
      "tb/calella_rmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hot",
      "+test=latency",
      "+test=retransmit",
      "+test=window",
      "+test=backpressure",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=loss",
      "+test=timers",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rmc_reference_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_2048x39",
    "rmc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/calella_rmc/config.mk",
    "sdc": [
      "constraints/calella_rmc.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
