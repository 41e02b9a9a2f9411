{
  "top": "rim",
  "files": [
    "build/1rw/src/rtl/rim_pkg.sv",
    "build/1rw/src/rtl/rim_cg.sv",
    "build/1rw/src/rtl/rim_reset.sv",
    "build/1rw/src/rtl/rim_seq.sv",
    "build/1rw/src/rtl/rim_corr.sv",
    "build/1rw/src/rtl/rim_rsum.sv",
    "build/1rw/src/rtl/rim_sram_sp128x64.sv",
    "build/1rw/src/rtl/rim_bins.sv",
    "build/1rw/src/rtl/rim_ramp.sv",
    "build/1rw/src/rtl/rim_peak.sv",
    "build/1rw/src/rtl/rim_ctrl.sv",
    "build/1rw/src/rtl/rim_axil.sv",
    "build/1rw/src/rtl/rim.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "axil_clk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rim_tb",
    "files": [
      "build/1rw/src/tb/rim_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=delays",
      "+test=prb_ahead",
      "+test=prb_behind",
      "+test=rpt_stall +seed=1",
      "+test=axil +seed=1",
      "+test=prb_gaps +seed=1",
      "+test=long_prefix",
      "+test=framing",
      "+test=reset +seed=1",
      "+test=stop",
      "+test=saturation"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rim_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/1rw.mk",
    "sdc": [
      "constraints/rim_1rw_func.sdc"
    ]
  },
  "goal": {
    "figure": "window_cycles_at_8_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
