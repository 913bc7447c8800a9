{
  "top": "fhtx",
  "files": [
    "build/eco/src/rtl/fhtx_pkg.sv",
    "build/eco/src/rtl/fhtx_arith_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/sram_256x128.sv",
    "build/eco/src/rtl/rf_64x64_2p.sv",
    "build/eco/src/rtl/fhtx_clocking.sv",
    "build/eco/src/rtl/fhtx_reset_seq.sv",
    "build/eco/src/rtl/fhtx_regfile.sv",
    "build/eco/src/rtl/fhtx_grid_port.sv",
    "build/eco/src/rtl/fhtx_reconstruct.sv",
    "build/eco/src/rtl/fhtx_wt_rx.sv",
    "build/eco/src/rtl/fhtx_egress.sv",
    "build/eco/src/rtl/fhtx_phase_ring.sv",
    "build/eco/src/rtl/fhtx_lane.sv",
    "build/eco/src/rtl/fhtx_lane_array.sv",
    "build/eco/src/rtl/fhtx_interp.sv",
    "build/eco/src/rtl/fhtx_wbank_ctrl.sv",
    "build/eco/src/rtl/fhtx_scheduler.sv",
    "build/eco/src/rtl/fhtx_corner_turn.sv",
    "build/eco/src/rtl/fhtx_core.sv",
    "build/eco/src/rtl/fhtx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fhtx_tb",
    "files": [
      "build/eco/src/tb/fhtx_ref_pkg.sv",
      "build/eco/src/tb/fhtx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=stream +seed=1 +cases=build/eco/src/tests/cases",
      "+test=stream +seed=2 +cases=build/eco/src/tests/cases",
      "+test=swap +seed=3 +cases=build/eco/src/tests/cases",
      "+test=softreset +seed=4 +cases=build/eco/src/tests/cases",
      "+test=softreset +seed=10 +cases=build/eco/src/tests/cases",
      "+test=swapreset+disarm +seed=11 +cases=build/eco/src/tests/cases",
      "+test=reset +seed=7 +verilator+rand+reset+2 +verilator+seed+7 +cases=build/eco/src/tests/cases",
      "+test=reset +seed=9 +verilator+rand+reset+2 +verilator+seed+9 +cases=build/eco/src/tests/cases",
      "+test=stop +seed=6 +cases=build/eco/src/tests/cases",
      "+test=regs +seed=7 +cases=build/eco/src/tests/cases",
      "+test=errors +seed=8 +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/fhtx_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fhtx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
