{
  "top": "treehopper_sq",
  "files": [
    "rtl/sq_pkg.sv",
    "rtl/sq_sync.sv",
    "rtl/sq_scan_loaded.sv",
    "rtl/sq_clock_gate.sv",
    "rtl/sq_clock_mux.sv",
    "rtl/sq_rf_128x64.sv",
    "rtl/sq_rf_64x64.sv",
    "rtl/sq_test_ctrl.sv",
    "rtl/sq_regs.sv",
    "rtl/sq_rp_bridge.sv",
    "rtl/sq_ssit.sv",
    "rtl/sq_lfst.sv",
    "rtl/sq_dispatch.sv",
    "rtl/sq_store_array.sv",
    "rtl/sq_forward_select.sv",
    "rtl/sq_store_data.sv",
    "rtl/sq_drain.sv",
    "rtl/sq_load_array.sv",
    "rtl/sq_violation_select.sv",
    "rtl/treehopper_sq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "rp_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "test_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rp_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_treehopper_sq",
    "files": [
      "tb/sq_ref_pkg.sv",
      "tb/sq_core_pkg.sv",
      "tb/tb_treehopper_sq.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_forward",
      "+test=random +seed=1",
      "+test=forward",
      "+test=violation",
      "+test=flush",
      "+test=full",
      "+test=ssit",
      "+test=regport",
      "+test=reset",
      "+test=drain",
      "+test=shift"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/sq_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/treehopper_sq/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "search_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}