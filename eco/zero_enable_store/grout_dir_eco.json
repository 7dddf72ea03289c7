{
  "top": "grout_dir",
  "files": [
    "build/eco/src/rtl/grout_clock_gate.v",
    "build/eco/src/rtl/grout_sync.v",
    "build/eco/src/rtl/grout_reset_sync.v",
    "build/eco/src/rtl/grout_sram_sharer.v",
    "build/eco/src/rtl/grout_sram_dirty.v",
    "build/eco/src/rtl/bank_arbiter.v",
    "build/eco/src/rtl/bank_clear_sweep.v",
    "build/eco/src/rtl/bank_dirty.v",
    "build/eco/src/rtl/bank_fence.v",
    "build/eco/src/rtl/bank_queue.v",
    "build/eco/src/rtl/bank_sharer_pipe.v",
    "build/eco/src/rtl/grout_bank.v",
    "build/eco/src/rtl/engine_ack_counters.v",
    "build/eco/src/rtl/engine_bit_rank.v",
    "build/eco/src/rtl/engine_completion.v",
    "build/eco/src/rtl/engine_contexts.v",
    "build/eco/src/rtl/engine_expander.v",
    "build/eco/src/rtl/engine_find_first.v",
    "build/eco/src/rtl/engine_find_two.v",
    "build/eco/src/rtl/engine_line_finder.v",
    "build/eco/src/rtl/engine_vector_queue.v",
    "build/eco/src/rtl/engine_walker.v",
    "build/eco/src/rtl/grout_engine.v",
    "build/eco/src/rtl/top_ahb_regs.v",
    "build/eco/src/rtl/top_cfg_cross.v",
    "build/eco/src/rtl/top_counters.v",
    "build/eco/src/rtl/top_credit_return.v",
    "build/eco/src/rtl/top_egress.v",
    "build/eco/src/rtl/top_egress_buffer.v",
    "build/eco/src/rtl/top_epoch_table.v",
    "build/eco/src/rtl/top_event_counter.v",
    "build/eco/src/rtl/top_ingress.v",
    "build/eco/src/rtl/top_lane_input.v",
    "build/eco/src/rtl/top_queue_storage.v",
    "build/eco/src/rtl/top_register_queue.v",
    "build/eco/src/rtl/top_release_queue.v",
    "build/eco/src/rtl/top_reset.v",
    "build/eco/src/rtl/top_steering.v",
    "build/eco/src/rtl/top_store_pipe.v",
    "build/eco/src/rtl/top_store_stage.v",
    "build/eco/src/rtl/grout_dir.v"
  ],
  "inc": [
    "build/eco/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0666,
      "target_ns": 1.0666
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
      "build/eco/src/tb/grout_ref_model.sv",
      "build/eco/src/tb/grout_dir_tb.sv"
    ],
    "inc": [
      "build/eco/src/rtl",
      "build/eco/src/tb"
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
  "model": "build/eco/src/tb/grout_ref_model.sv",
  "platform": "asap7",
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
