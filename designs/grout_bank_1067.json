{
  "top": "grout_bank",
  "files": [
    "rtl/grout_clock_gate.v",
    "rtl/grout_sync.v",
    "rtl/grout_reset_sync.v",
    "rtl/grout_sram_sharer.v",
    "rtl/grout_sram_dirty.v",
    "rtl/bank_arbiter.v",
    "rtl/bank_clear_sweep.v",
    "rtl/bank_dirty.v",
    "rtl/bank_fence.v",
    "rtl/bank_queue.v",
    "rtl/bank_sharer_pipe.v",
    "rtl/grout_bank.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "grout_bank_tb",
    "files": [
      "rtl/grout_clock_gate.v",
      "rtl/grout_sync.v",
      "rtl/grout_reset_sync.v",
      "rtl/grout_sram_sharer.v",
      "rtl/grout_sram_dirty.v",
      "rtl/bank_arbiter.v",
      "rtl/bank_clear_sweep.v",
      "rtl/bank_dirty.v",
      "rtl/bank_fence.v",
      "rtl/bank_queue.v",
      "rtl/bank_sharer_pipe.v",
      "rtl/grout_bank.v",
      "tb/grout_bank_model.sv",
      "tb/grout_bank_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=startup",
      "+test=margins",
      "+test=fence",
      "+test=reset_short",
      "+test=reset_long",
      "+test=reset_repeat",
      "+test=wrap",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/grout_bank.func.sdc"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/grout_bank_model.sv",
  "platform": "asap7",
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
