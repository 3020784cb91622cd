{
  "top": "scu_top",
  "files": [
    "rtl/scu_clock_gate.v",
    "rtl/scu_sram_2p.v",
    "rtl/scu_slice_input.v",
    "rtl/scu_predicate.v",
    "rtl/scu_ranker.v",
    "rtl/scu_beat_queue.v",
    "rtl/scu_fill_pointer.v",
    "rtl/scu_compactor.v",
    "rtl/scu_crossbar.v",
    "rtl/scu_row_buffer.v",
    "rtl/scu_drain.v",
    "rtl/scu_slice_control.v",
    "rtl/scu_slice.v",
    "rtl/scu_reset_sync.v",
    "rtl/scu_sram_1p.v",
    "rtl/scu_input_split.v",
    "rtl/scu_spine_retime.v",
    "rtl/scu_drain_retime.v",
    "rtl/scu_descriptor.v",
    "rtl/scu_regs.v",
    "rtl/scu_core_control.v",
    "rtl/scu_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.689655,
      "target_ns": 0.689655
    },
    {
      "port": "axi_clk",
      "period_ns": 1.37931,
      "target_ns": 1.37931
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scu_tb",
    "files": [
      "model/scu_model.sv",
      "tb/scu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single_bucket",
      "+test=one_per_bucket",
      "+test=conflicts",
      "+test=skewed +seed=1",
      "+test=backpressure +seed=2",
      "+test=overflow",
      "+test=flush_next",
      "+test=resets +seed=3",
      "+test=table_race +seed=4",
      "+test=partial",
      "+test=idle"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/scu_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeram7_64x28",
    "scu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/scu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
