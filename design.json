{
  "top": "oncilla_tr",
  "files": [
    "rtl/tr_clock_gate.sv",
    "rtl/tr_sync.sv",
    "rtl/tr_tile_detector.sv",
    "rtl/tr_tile.sv",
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
    "rtl/oncilla_tr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "oncilla_tr_tb",
    "files": ["tb/oncilla_tr_tb_pkg.sv", "tb/oncilla_tr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
      "+test=trace_lock",
      "+test=config_traffic"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/oncilla_tr_model.py",
  "macros": ["tr_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/oncilla_tr/config.mk", "sdc": ["constraints/oncilla_tr/func.sdc", "constraints/oncilla_tr/shift.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
