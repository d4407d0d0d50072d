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
    "top": "oncilla_tr_tb",
    "files": [
      "rtl/tr_sync.sv",
      "rtl/tr_reset_compute.sv",
      "rtl/tr_reset_fabric.sv",
      "rtl/tr_broadcast.sv",
      "rtl/tr_adder_tree.sv",
      "rtl/tr_loop_filter.sv",
      "rtl/tr_cfg_decoder.sv",
      "rtl/tr_cfg_crossing_fabric.sv",
      "rtl/tr_cfg_crossing_compute.sv",
      "rtl/tr_register_file.sv",
      "rtl/tr_lock_monitor.sv",
      "rtl/tr_trace.sv",
      "rtl/tr_control.sv",
      "rtl/oncilla_tr.sv",
      "tb/oncilla_tr_tb_pkg.sv",
      "tb/oncilla_tr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=wake",
      "+test=config",
      "+test=hold_load",
      "+test=reset_compute",
      "+test=reset_fabric",
      "+test=saturation",
      "+test=coefficients",
      "+test=trace_lock"
    ],
    "instance": "dut.gen_tile[0].u_tile"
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
