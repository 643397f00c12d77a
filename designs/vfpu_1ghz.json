{
  "top": "vfpu",
  "files": [
    "build/r13/src/rtl/vfpu_clock_gate.v",
    "build/r13/src/rtl/vfpu_regfile.v",
    "build/r13/src/rtl/vfpu_skid_buffer.v",
    "build/r13/src/rtl/vfpu_fma_unpack.v",
    "build/r13/src/rtl/vfpu_fma_csa.v",
    "build/r13/src/rtl/vfpu_fma_tree.v",
    "build/r13/src/rtl/vfpu_fma_adder.v",
    "build/r13/src/rtl/vfpu_fma_lzc.v",
    "build/r13/src/rtl/vfpu_fma_lane.v",
    "build/r13/src/rtl/vfpu_assist.v",
    "build/r13/src/rtl/vfpu_ordering_queue.v",
    "build/r13/src/rtl/vfpu_slice.v",
    "build/r13/src/rtl/vfpu_sync2.v",
    "build/r13/src/rtl/vfpu_reset_sync.v",
    "build/r13/src/rtl/vfpu_event_counter.v",
    "build/r13/src/rtl/vfpu_revision_bit.v",
    "build/r13/src/rtl/vfpu_config_regs.v",
    "build/r13/src/rtl/vfpu_ring_target.v",
    "build/r13/src/rtl/vfpu_op_queue.v",
    "build/r13/src/rtl/vfpu_source_match.v",
    "build/r13/src/rtl/vfpu_issue.v",
    "build/r13/src/rtl/vfpu_completion.v",
    "build/r13/src/rtl/vfpu_load_buffer.v",
    "build/r13/src/rtl/vfpu_store_buffer.v",
    "build/r13/src/rtl/vfpu_passthrough_stage.v",
    "build/r13/src/rtl/vfpu.v"
  ],
  "inc": [
    "build/r13/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/r13/src/tb/vfpu_tb.sv"
    ],
    "inc": [
      "build/r13/src/tb"
    ],
    "data": [
      "build/r13/src/tests/cases"
    ],
    "defines": {
      "VFPU_CASES": "\"build/r13/src/tests/cases\""
    },
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases +cases=arith,specials +seed=1",
      "+test=cases +cases=subnormal,ftz +seed=2",
      "+test=cases +cases=convert_compare,reserved +seed=3",
      "+test=cases +cases=dependency,loadstore +seed=4",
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
  "model": "build/r13/src/model/vfpu_ref.c",
  "macros": [
    "fakeregfile_64x64",
    "vfpu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/vfpu_1ghz.func.sdc"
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
