{
  "top": "exu",
  "files": [
    "build/eco/rtl/exu_sync.sv",
    "build/eco/rtl/exu_reset_sync.sv",
    "build/eco/rtl/exu_clock_gate.sv",
    "build/eco/rtl/exu_rf_macro.sv",
    "build/eco/rtl/exu_regfile.sv",
    "build/eco/rtl/exu_bypass.sv",
    "build/eco/rtl/exu_wsteer.sv",
    "build/eco/rtl/exu_intake.sv",
    "build/eco/rtl/exu_adder.sv",
    "build/eco/rtl/exu_shifter.sv",
    "build/eco/rtl/exu_expdet.sv",
    "build/eco/rtl/exu_sb_slot.sv",
    "build/eco/rtl/exu_mul16.sv",
    "build/eco/rtl/exu_acc_lane.sv",
    "build/eco/rtl/exu_round_sat.sv",
    "build/eco/rtl/exu_mac_slot.sv",
    "build/eco/rtl/exu_regport.sv",
    "build/eco/rtl/exu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.01725, "target_ns": 1.01725},
    {"port": "cfg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "exu_tb",
    "files": ["models/fakeregfile_64x64.v", "models/ICGx1_ASAP7_75t_R.v", "build/eco/tb/exu_model.sv", "build/eco/tb/exu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=bypass",
                 "+test=order", "+test=ports", "+test=core_reset", "+test=regport", "+test=cfg_reset",
                 "+test=datapath", "+test=ties"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/tb/exu_model.sv",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/exu_func.sdc"]},
  "goal": {"figure": "bench_macs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
