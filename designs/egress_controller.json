{
  "top": "egress_controller",
  "files": [
    "rtl/clock_gate.v",
    "rtl/controller_arbiter.v",
    "rtl/controller_calendar.v",
    "rtl/controller_commands.v",
    "rtl/controller_entries.v",
    "rtl/controller_queues.v",
    "rtl/controller_registers.v",
    "rtl/controller_stream.v",
    "rtl/controller_stream_step.v",
    "rtl/controller_tables.v",
    "rtl/controller_tdm.v",
    "rtl/egress_controller.v"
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
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/fxs_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/egress_controller/config.mk",
    "sdc": [
      "constraints/egress_controller.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
