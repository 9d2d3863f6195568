{
  "top": "ddsu",
  "files": [
    "build/eco/ordering/tree/rtl/ddsu_sync.v",
    "build/eco/ordering/tree/rtl/ddsu_reset_sync.v",
    "build/eco/ordering/tree/rtl/ddsu_clock_gate.v",
    "build/eco/ordering/tree/rtl/ddsu_ram_clock_gate.v",
    "build/eco/ordering/tree/rtl/ddsu_seed_ram.v",
    "build/eco/ordering/tree/rtl/ddsu_ring.v",
    "build/eco/ordering/tree/rtl/ddsu_issue.v",
    "build/eco/ordering/tree/rtl/ddsu_unpack.v",
    "build/eco/ordering/tree/rtl/ddsu_seed.v",
    "build/eco/ordering/tree/rtl/ddsu_mul.v",
    "build/eco/ordering/tree/rtl/ddsu_iter.v",
    "build/eco/ordering/tree/rtl/ddsu_rem.v",
    "build/eco/ordering/tree/rtl/ddsu_pack.v",
    "build/eco/ordering/tree/rtl/ddsu.v"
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
      "build/eco/ordering/tb/ddsu_tb.sv"
    ],
    "inc": [
      "build/eco/ordering/tb"
    ],
    "data": [
      "eco/rounding/cases",
      "model/seed_table.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=eco/rounding/cases",
      "+test=random +cases=eco/rounding/cases",
      "+test=sqrt +cases=eco/rounding/cases",
      "+test=special +cases=eco/rounding/cases",
      "+test=range +cases=eco/rounding/cases",
      "+test=exact +cases=eco/rounding/cases",
      "+test=backpressure +seed=1 +cases=eco/rounding/cases",
      "+test=backpressure +seed=2 +ordering +cases=eco/rounding/cases",
      "+test=mixed +seed=3 +cases=eco/rounding/cases",
      "+test=core_reset +cases=eco/rounding/cases",
      "+test=ring_reset +cases=eco/rounding/cases",
      "+test=ring +cases=eco/rounding/cases"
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
      "eco/ordering/handoff/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
