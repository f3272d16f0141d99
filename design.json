{
  "top": "pfp_top",
  "files": [
    "rtl/common/pfp_pkg.sv",
    "rtl/common/pfp_clock_mux.sv",
    "rtl/common/pfp_reset_sync.sv",
    "rtl/common/pfp_sync.sv",
    "rtl/slice/pfp_find_first.sv",
    "rtl/slice/pfp_round_robin.sv",
    "rtl/slice/pfp_port_queue.sv",
    "rtl/slice/pfp_arrival_order.sv",
    "rtl/slice/pfp_dispatch.sv",
    "rtl/slice/pfp_tag_tracker.sv",
    "rtl/slice/pfp_update_slot.sv",
    "rtl/slice/pfp_record_prepare.sv",
    "rtl/slice/pfp_update.sv",
    "rtl/slice/pfp_grant_queue.sv",
    "rtl/slice/pfp_flush_queue.sv",
    "rtl/slice/pfp_initialiser.sv",
    "rtl/slice/pfp_collar_mux.sv",
    "rtl/slice/pfp_collar_test.sv",
    "rtl/slice/pfp_stream_ram.sv",
    "rtl/slice/pfp_tag_ram.sv",
    "rtl/slice/pfp_stream_collar.sv",
    "rtl/slice/pfp_tag_collar.sv",
    "rtl/slice/pfp_slice.sv",
    "rtl/top/pfp_apb_bridge.sv",
    "rtl/top/pfp_budget.sv",
    "rtl/top/pfp_ingress.sv",
    "rtl/top/pfp_mbist_controller.sv",
    "rtl/top/pfp_registers.sv",
    "rtl/top/pfp_request_stage.sv",
    "rtl/top/pfp_return_arbiter.sv",
    "rtl/top/pfp_return_buffer.sv",
    "rtl/top/pfp_return_stage.sv",
    "rtl/top/pfp_south_stage.sv",
    "rtl/top/pfp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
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
      "port": "preset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfp_tb",
    "files": [
      "tb/pfp_fault_pkg.sv",
      "tb/pfp_bench_pkg.sv",
      "tb/pfp_reference_pkg.sv",
      "tb/pfp_agents_pkg.sv",
      "tb/pfp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=single_stream",
      "+test=full_ring",
      "+test=tag_row",
      "+test=ack_errors",
      "+test=malformed",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=memory_test",
      "+test=memory_faults",
      "+test=limits"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/pfp_reference_pkg.sv",
  "macros": [
    "pfp_slice",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pfp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
