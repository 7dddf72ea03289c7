{
  "top": "grout_dir",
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
    "rtl/engine_ack_counters.v",
    "rtl/engine_bit_rank.v",
    "rtl/engine_completion.v",
    "rtl/engine_contexts.v",
    "rtl/engine_expander.v",
    "rtl/engine_find_first.v",
    "rtl/engine_find_two.v",
    "rtl/engine_line_finder.v",
    "rtl/engine_vector_queue.v",
    "rtl/engine_walker.v",
    "rtl/grout_engine.v",
    "rtl/top_ahb_regs.v",
    "rtl/top_cfg_cross.v",
    "rtl/top_counters.v",
    "rtl/top_credit_return.v",
    "rtl/top_egress.v",
    "rtl/top_egress_buffer.v",
    "rtl/top_epoch_table.v",
    "rtl/top_event_counter.v",
    "rtl/top_ingress.v",
    "rtl/top_lane_input.v",
    "rtl/top_queue_storage.v",
    "rtl/top_register_queue.v",
    "rtl/top_release_queue.v",
    "rtl/top_reset.v",
    "rtl/top_steering.v",
    "rtl/top_store_pipe.v",
    "rtl/top_store_stage.v",
    "rtl/grout_dir.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grout_dir_tb",
    "files": [
      "tb/grout_ref_model.sv",
      "tb/grout_dir_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering",
      "+test=contexts",
      "+test=reset_clk",
      "+test=reset_hclk",
      "+test=reset_both",
      "+test=reset_sweep",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=zero_enable +seed=3"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "grout_bank",
    "grout_engine"
  ],
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/grout_dir.func.sdc"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/grout_ref_model.sv",
  "platform": "asap7",
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
