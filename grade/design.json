{
  "top": "exu",
  "files": [
    "rtl/exu_sync.sv",
    "rtl/exu_reset_sync.sv",
    "rtl/exu_clock_gate.sv",
    "rtl/exu_rf_macro.sv",
    "rtl/exu_regfile.sv",
    "rtl/exu_bypass.sv",
    "rtl/exu_wsteer.sv",
    "rtl/exu_intake.sv",
    "rtl/exu_adder.sv",
    "rtl/exu_shifter.sv",
    "rtl/exu_expdet.sv",
    "rtl/exu_sb_slot.sv",
    "rtl/exu_mul16.sv",
    "rtl/exu_acc_lane.sv",
    "rtl/exu_round_sat.sv",
    "rtl/exu_mac_slot.sv",
    "rtl/exu_regport.sv",
    "rtl/exu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.90422, "target_ns": 0.90422},
    {"port": "cfg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "exu_tb",
    "files": ["models/fakeregfile_64x64.v", "models/ICGx1_ASAP7_75t_R.v", "tb/exu_model.sv", "tb/exu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=bypass",
                 "+test=order", "+test=ports", "+test=core_reset", "+test=regport", "+test=cfg_reset",
                 "+test=datapath", "+test=ties"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/exu_model.sv",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/exu_1106_func.sdc"]},
  "goal": {"figure": "bench_macs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
