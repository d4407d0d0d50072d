{
  "top": "tr_tile",
  "files": [
    "rtl/tr_clock_gate.sv",
    "rtl/tr_tile_detector.sv",
    "rtl/tr_tile.sv"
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
    "port": "reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "tr_tile_tb",
    "files": [
      "tb/tr_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=reset_flush",
      "+test=config"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/oncilla_tr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tr_tile/config.mk",
    "sdc": [
      "constraints/tr_tile/func.sdc",
      "constraints/tr_tile/shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
