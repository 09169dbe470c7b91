{
  "top": "fxs_switch",
  "files": [
    "rtl/apb_bridge.v",
    "rtl/apb_slave.v",
    "rtl/bank_allocator.v",
    "rtl/bank_buffer.v",
    "rtl/bank_discard.v",
    "rtl/bank_frames.v",
    "rtl/bank_headers.v",
    "rtl/bank_input.v",
    "rtl/bank_input_packer.v",
    "rtl/bank_input_queue.v",
    "rtl/bank_link_memory.v",
    "rtl/bank_queues.v",
    "rtl/bank_read_lanes.v",
    "rtl/bank_registers.v",
    "rtl/bank_select.v",
    "rtl/clock_gate.v",
    "rtl/controller_arbiter.v",
    "rtl/controller_calendar.v",
    "rtl/controller_commands.v",
    "rtl/controller_deadlines.v",
    "rtl/controller_outputs.v",
    "rtl/controller_queues.v",
    "rtl/controller_registers.v",
    "rtl/controller_stream.v",
    "rtl/controller_tables.v",
    "rtl/controller_tdm.v",
    "rtl/core_pll.v",
    "rtl/egress_controller.v",
    "rtl/fxs_switch.v",
    "rtl/ingress_bank.v",
    "rtl/pll_wrapper.v",
    "rtl/reset_synchronizer.v",
    "rtl/sram_128x64.v",
    "rtl/sram_64x64.v",
    "rtl/synchronizer.v",
    "rtl/top_crossbar.v",
    "rtl/top_egress_stage.v",
    "rtl/top_packet_buffer.v",
    "rtl/top_registers.v",
    "rtl/top_reset.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "reset_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_reset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fxs_switch_tb",
    "files": [
      "tb/fxs_switch_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=egress_merge",
      "+test=line_rate",
      "+test=buffer_full",
      "+test=calendar_switch",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=misprovision",
      "+test=alignment",
      "+test=queue_fill",
      "+test=short_frames",
      "+test=stream_timing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fxs_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "core_pll",
    "ingress_bank",
    "egress_controller"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fxs_switch/config.mk",
    "sdc": [
      "constraints/fxs_switch.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_slots",
    "claimed": 80
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
