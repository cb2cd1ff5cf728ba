{
  "top": "sprat_dde",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "sprat_dde_tb",
    "files": [
      "tb/sprat_dde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=stall",
      "+test=order",
      "+test=dm_rewrite",
      "+test=pulse",
      "+test=regs",
      "+test=levels"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sprat_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_256x32",
    "dde_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sprat_dde/settings.tcl",
    "sdc": [
      "constraints/sprat_dde.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
