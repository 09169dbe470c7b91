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
  "bench": null,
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
