{
  "top": "rrm_merger",
  "files": [
    "rtl/rrm_merger.v",
    "rtl/rrm_ingress_fifo.v",
    "rtl/rrm_bank_sched.v",
    "rtl/rrm_rmw_pipe.v",
    "rtl/rrm_llr_add.v",
    "rtl/rrm_drain.v",
    "rtl/rrm_release_fifo.v",
    "rtl/rrm_slot_state.v",
    "rtl/rrm_sram.v",
    "rtl/rrm_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rrm_merger_tb",
    "files": [
      "model/rrm_model_pkg.sv",
      "tb/rrm_merger_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=short_drain",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=random +seed=5",
      "+test=saturation",
      "+test=reset",
      "+test=length_errors",
      "+test=corners"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rrm_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rrm_merger/config.mk",
    "sdc": [
      "constraints/rrm_merger_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}