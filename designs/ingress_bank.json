{
  "top": "ingress_bank",
  "files": [
    "rtl/clock_gate.v",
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
    "rtl/ingress_bank.v",
    "rtl/sram_128x64.v",
    "rtl/sram_64x64.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9143,
      "target_ns": 0.9143
    }
  ],
  "reset": {
    "port": "reset_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fxs_switch_tb",
    "files": [
      "rtl/apb_bridge.v",
      "rtl/apb_slave.v",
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
      "rtl/pll_wrapper.v",
      "rtl/reset_synchronizer.v",
      "rtl/synchronizer.v",
      "rtl/top_crossbar.v",
      "rtl/top_egress_stage.v",
      "rtl/top_packet_buffer.v",
      "rtl/top_registers.v",
      "rtl/top_reset.v",
      "tb/fxs_switch_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +core_period",
      "+test=egress_merge +core_period",
      "+test=line_rate +core_period",
      "+test=buffer_full +core_period",
      "+test=calendar_switch +core_period",
      "+test=core_reset +core_period",
      "+test=apb_reset +core_period",
      "+test=misprovision +core_period",
      "+test=alignment +core_period",
      "+test=queue_fill +core_period",
      "+test=short_frames +core_period",
      "+test=stream_timing +core_period"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/specification.rst",
  "model": "model/fxs_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ingress_bank/config.mk",
    "sdc": [
      "constraints/ingress_bank.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
