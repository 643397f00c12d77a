{
  "top": "vfpu_slice",
  "files": [
    "rtl/vfpu_clock_gate.v",
    "rtl/vfpu_regfile.v",
    "rtl/vfpu_skid_buffer.v",
    "rtl/vfpu_fma_unpack.v",
    "rtl/vfpu_fma_csa.v",
    "rtl/vfpu_fma_tree.v",
    "rtl/vfpu_fma_adder.v",
    "rtl/vfpu_fma_lzc.v",
    "rtl/vfpu_fma_lane.v",
    "rtl/vfpu_assist.v",
    "rtl/vfpu_ordering_queue.v",
    "rtl/vfpu_slice.v"
  ],
  "inc": [
    "rtl"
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
      "rtl/vfpu_sync2.v",
      "rtl/vfpu_reset_sync.v",
      "rtl/vfpu_event_counter.v",
      "tb/models/TIEHIx1_ASAP7_75t_L.v",
      "tb/models/TIELOx1_ASAP7_75t_L.v",
      "tb/models/BUFx2_ASAP7_75t_L.v",
      "rtl/vfpu_revision_bit.v",
      "rtl/vfpu_config_regs.v",
      "rtl/vfpu_ring_target.v",
      "rtl/vfpu_op_queue.v",
      "rtl/vfpu_source_match.v",
      "rtl/vfpu_issue.v",
      "rtl/vfpu_completion.v",
      "rtl/vfpu_load_buffer.v",
      "rtl/vfpu_store_buffer.v",
      "rtl/vfpu_passthrough_stage.v",
      "rtl/vfpu.v",
      "tb/vfpu_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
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
