{
  "top": "ack_coalescer",
  "files": [
    "rtl/common/ack_pkg.sv",
    "rtl/common/ack_clock_gate.sv",
    "rtl/common/ack_sram_256x64.sv",
    "rtl/common/ack_sram_256x32.sv",
    "rtl/slice/ack_flow_update.sv",
    "rtl/slice/ack_ingress_queue.sv",
    "rtl/slice/ack_bank_pipe.sv",
    "rtl/slice/ack_armed_map.sv",
    "rtl/slice/ack_timer_wheel.sv",
    "rtl/slice/ack_event_queue.sv",
    "rtl/slice/ack_slice.sv",
    "rtl/top/ack_top_pkg.sv",
    "rtl/top/ack_station.sv",
    "rtl/top/ack_gated_station.sv",
    "rtl/top/ack_desc_input.sv",
    "rtl/top/ack_dispatcher.sv",
    "rtl/top/ack_event_buffer.sv",
    "rtl/top/ack_event_arbiter.sv",
    "rtl/top/ack_record_counters.sv",
    "rtl/top/ack_axi_regs.sv",
    "rtl/top/ack_tick_gen.sv",
    "rtl/top/ack_clock_divider.sv",
    "rtl/top/ack_coalescer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ack_coalescer_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram7_256x32.v",
      "tb/ack_ref_model.sv",
      "tb/ack_slice_checker.sv",
      "tb/ack_coalescer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bank",
      "+test=forward,quiet_timer",
      "+test=psn",
      "+test=latency",
      "+test=axi",
      "+test=regs,cnp_off",
      "+test=reset_core,reset_pipe,reset_tick",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=stall",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ack_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "ack_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ack_coalescer_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spread_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
