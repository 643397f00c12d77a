{
  "top": "vfpu_slice",
  "files": [
    "build/final/src/rtl/vfpu_clock_gate.v",
    "build/final/src/rtl/vfpu_regfile.v",
    "build/final/src/rtl/vfpu_skid_buffer.v",
    "build/final/src/rtl/vfpu_fma_unpack.v",
    "build/final/src/rtl/vfpu_fma_csa.v",
    "build/final/src/rtl/vfpu_fma_tree.v",
    "build/final/src/rtl/vfpu_fma_adder.v",
    "build/final/src/rtl/vfpu_fma_lzc.v",
    "build/final/src/rtl/vfpu_fma_lane.v",
    "build/final/src/rtl/vfpu_assist.v",
    "build/final/src/rtl/vfpu_ordering_queue.v",
    "build/final/src/rtl/vfpu_slice.v"
  ],
  "inc": [
    "build/final/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vfpu_tb",
    "files": [
      "build/final/src/rtl/vfpu_sync2.v",
      "build/final/src/rtl/vfpu_reset_sync.v",
      "build/final/src/rtl/vfpu_event_counter.v",
      "build/final/src/tb/models/TIEHIx1_ASAP7_75t_L.v",
      "build/final/src/tb/models/TIELOx1_ASAP7_75t_L.v",
      "build/final/src/tb/models/BUFx2_ASAP7_75t_L.v",
      "build/final/src/rtl/vfpu_revision_bit.v",
      "build/final/src/rtl/vfpu_config_regs.v",
      "build/final/src/rtl/vfpu_ring_target.v",
      "build/final/src/rtl/vfpu_op_queue.v",
      "build/final/src/rtl/vfpu_source_match.v",
      "build/final/src/rtl/vfpu_issue.v",
      "build/final/src/rtl/vfpu_completion.v",
      "build/final/src/rtl/vfpu_load_buffer.v",
      "build/final/src/rtl/vfpu_store_buffer.v",
      "build/final/src/rtl/vfpu_passthrough_stage.v",
      "build/final/src/rtl/vfpu.v",
      "build/final/src/tb/vfpu_tb.sv"
    ],
    "inc": [
      "build/final/src/rtl",
      "build/final/src/tb"
    ],
    "data": [
      "build/final/src/tests/cases"
    ],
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
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "model/vfpu_ref.c",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/vfpu_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
