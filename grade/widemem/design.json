{
  "top": "ddsu",
  "files": [
    "build/grade-widemem/tree/rtl/ddsu_sync.v",
    "build/grade-widemem/tree/rtl/ddsu_reset_sync.v",
    "build/grade-widemem/tree/rtl/ddsu_clock_gate.v",
    "build/grade-widemem/tree/rtl/ddsu_ram_clock_gate.v",
    "build/grade-widemem/tree/rtl/ddsu_seed_ram.v",
    "build/grade-widemem/tree/rtl/ddsu_ring.v",
    "build/grade-widemem/tree/rtl/ddsu_issue.v",
    "build/grade-widemem/tree/rtl/ddsu_unpack.v",
    "build/grade-widemem/tree/rtl/ddsu_seed.v",
    "build/grade-widemem/tree/rtl/ddsu_mul.v",
    "build/grade-widemem/tree/rtl/ddsu_iter.v",
    "build/grade-widemem/tree/rtl/ddsu_rem.v",
    "build/grade-widemem/tree/rtl/ddsu_pack.v",
    "build/grade-widemem/tree/rtl/ddsu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ddsu_tb",
    "files": [
      "grade/widemem/fakeram_256x128.v",
      "build/eco/single_issue/tb/ddsu_tb.sv"
    ],
    "inc": [
      "build/eco/single_issue/tb"
    ],
    "data": [
      "tests/cases",
      "model/seed_table.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=sqrt",
      "+test=special",
      "+test=range",
      "+test=exact",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=mixed +seed=3",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ddsu_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grade/widemem/config.mk",
    "sdc": [
      "grade/widemem/handoff/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
