{
  "top": "ddsu",
  "files": [
    "rtl/ddsu_sync.v",
    "rtl/ddsu_reset_sync.v",
    "rtl/ddsu_clock_gate.v",
    "rtl/ddsu_seed_ram.v",
    "rtl/ddsu_ring.v",
    "rtl/ddsu_issue.v",
    "rtl/ddsu_unpack.v",
    "rtl/ddsu_seed.v",
    "rtl/ddsu_mul.v",
    "rtl/ddsu_iter.v",
    "rtl/ddsu_rem.v",
    "rtl/ddsu_pack.v",
    "rtl/ddsu.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ddsu_tb",
    "files": ["tb/models/fakeram_256x64.v", "tb/ddsu_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases", "model/seed_table.hex"],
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
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
