{
  "top": "fhtx",
  "files": [
    "rtl/fhtx_pkg.sv",
    "rtl/fhtx_arith_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_256x128.sv",
    "rtl/rf_64x64_2p.sv",
    "rtl/fhtx_clocking.sv",
    "rtl/fhtx_reset_seq.sv",
    "rtl/fhtx_regfile.sv",
    "rtl/fhtx_grid_port.sv",
    "rtl/fhtx_reconstruct.sv",
    "rtl/fhtx_wt_rx.sv",
    "rtl/fhtx_egress.sv",
    "rtl/fhtx_phase_ring.sv",
    "rtl/fhtx_lane.sv",
    "rtl/fhtx_lane_array.sv",
    "rtl/fhtx_interp.sv",
    "rtl/fhtx_wbank_ctrl.sv",
    "rtl/fhtx_scheduler.sv",
    "rtl/fhtx_corner_turn.sv",
    "rtl/fhtx_core.sv",
    "rtl/fhtx.sv"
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
      "period_ns": 10.0,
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
      "tb/fhtx_ref_pkg.sv",
      "tb/fhtx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stream +seed=1",
      "+test=stream +seed=2",
      "+test=swap+slotsize+slotrace+slotpacket +seed=3",
      "+test=softreset +seed=4",
      "+test=softreset +seed=10",
      "+test=swapreset+disarm+flipstrobe +seed=11",
      "+test=reset +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset+shiftbeams +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=stop+resetstop +seed=6",
      "+test=regs+configedge +seed=7",
      "+test=errors+headeredge +seed=8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fhtx_model.py",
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
