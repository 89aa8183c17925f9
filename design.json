{
  "top": "pst",
  "files": [
    "rtl/pst_pkg.sv",
    "rtl/pst.sv",
    "rtl/pst_cache.sv",
    "rtl/pst_clock_gate.sv",
    "rtl/pst_clock_mux.sv",
    "rtl/pst_coef.sv",
    "rtl/pst_ctrl.sv",
    "rtl/pst_ctrl_slots.sv",
    "rtl/pst_extrap.sv",
    "rtl/pst_extrap_compress.sv",
    "rtl/pst_extrap_multiplier.sv",
    "rtl/pst_grant.sv",
    "rtl/pst_lms.sv",
    "rtl/pst_lms_booth.sv",
    "rtl/pst_lms_energy.sv",
    "rtl/pst_lms_error.sv",
    "rtl/pst_lms_gradient.sv",
    "rtl/pst_lms_partial.sv",
    "rtl/pst_lms_tree.sv",
    "rtl/pst_pkt.sv",
    "rtl/pst_ref.sv",
    "rtl/pst_reset_sync.sv",
    "rtl/pst_rsqrt_seed.sv",
    "rtl/pst_sram_256x32.sv",
    "rtl/pst_sram_256x64.sv",
    "rtl/pst_stokes.sv",
    "rtl/pst_stokes_mac.sv",
    "rtl/pst_stokes_root.sv",
    "rtl/pst_stokes_solver.sv",
    "rtl/pst_stokes_sums.sv",
    "rtl/pst_sync.sv",
    "rtl/pst_tap.sv",
    "rtl/pst_tbuf.sv",
    "rtl/pst_wb.sv",
    "rtl/pst_wb_div.sv",
    "rtl/pst_wb_mac.sv",
    "rtl/pst_wb_sqrt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_slot",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pst_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/pst_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=packets",
      "+test=roundtrip",
      "+test=slots",
      "+test=cut",
      "+test=drift",
      "+test=wrap",
      "+test=reset",
      "+test=entries",
      "+test=crossing",
      "+test=small_entries"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pst_model/top.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pst_flow.sdc"
    ]
  },
  "goal": {
    "figure": "grant_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}