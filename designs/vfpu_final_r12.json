{
  "top": "vfpu",
  "files": [
    "build/r12/final/src/rtl/vfpu_clock_gate.v",
    "build/r12/final/src/rtl/vfpu_regfile.v",
    "build/r12/final/src/rtl/vfpu_skid_buffer.v",
    "build/r12/final/src/rtl/vfpu_fma_unpack.v",
    "build/r12/final/src/rtl/vfpu_fma_csa.v",
    "build/r12/final/src/rtl/vfpu_fma_tree.v",
    "build/r12/final/src/rtl/vfpu_fma_adder.v",
    "build/r12/final/src/rtl/vfpu_fma_lzc.v",
    "build/r12/final/src/rtl/vfpu_fma_lane.v",
    "build/r12/final/src/rtl/vfpu_assist.v",
    "build/r12/final/src/rtl/vfpu_ordering_queue.v",
    "build/r12/final/src/rtl/vfpu_slice.v",
    "build/r12/final/src/rtl/vfpu_sync2.v",
    "build/r12/final/src/rtl/vfpu_reset_sync.v",
    "build/r12/final/src/rtl/vfpu_event_counter.v",
    "build/r12/final/src/rtl/vfpu_revision_bit.v",
    "build/r12/final/src/rtl/vfpu_config_regs.v",
    "build/r12/final/src/rtl/vfpu_ring_target.v",
    "build/r12/final/src/rtl/vfpu_op_queue.v",
    "build/r12/final/src/rtl/vfpu_source_match.v",
    "build/r12/final/src/rtl/vfpu_issue.v",
    "build/r12/final/src/rtl/vfpu_completion.v",
    "build/r12/final/src/rtl/vfpu_load_buffer.v",
    "build/r12/final/src/rtl/vfpu_store_buffer.v",
    "build/r12/final/src/rtl/vfpu_passthrough_stage.v",
    "build/r12/final/src/rtl/vfpu.v"
  ],
  "inc": [
    "build/r12/final/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vfpu_tb",
    "files": [
      "build/r12/final/src/tb/vfpu_tb.sv"
    ],
    "inc": [
      "build/r12/final/src/tb"
    ],
    "data": [
      "build/r12/final/src/tests/cases"
    ],
    "defines": {
      "VFPU_CASES": "\"build/r12/final/src/tests/cases\""
    },
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases +cases=arith,specials_final +seed=1",
      "+test=cases +cases=subnormal,ftz,estimate_subnormal +seed=2",
      "+test=cases +cases=convert_compare,reserved_final,estimate_specials,estimate_tables +seed=3",
      "+test=cases +cases=dependency,loadstore,estimate_mixed +seed=4",
      "+test=timing +seed=5",
      "+test=ring +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_ring +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10",
      "+test=reset_core +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/r12/final/src/model/vfpu_ref.c",
  "macros": [
    "fakeregfile_64x64",
    "vfpu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/vfpu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fma_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
