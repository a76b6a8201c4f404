{
  "top": "sloc",
  "files": [
    "rtl/sloc.sv",
    "rtl/sloc_cfg.sv",
    "rtl/sloc_clock_gate.sv",
    "rtl/sloc_counter.sv",
    "rtl/sloc_datapath.sv",
    "rtl/sloc_egress.sv",
    "rtl/sloc_ingress.sv",
    "rtl/sloc_lane.sv",
    "rtl/sloc_normalizer.sv",
    "rtl/sloc_peer.sv",
    "rtl/sloc_ramp.sv",
    "rtl/sloc_sram_256x32.sv",
    "rtl/sloc_sram_256x64.sv",
    "rtl/sloc_sram_32x46.sv",
    "rtl/sloc_store.sv",
    "rtl/sloc_taps.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sloc_tb",
    "files": [
      "tb/sloc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=boundary",
      "+test=saturation",
      "+test=store",
      "+test=tables",
      "+test=backpressure",
      "+test=responses",
      "+test=protocol",
      "+test=reset",
      "+test=random",
      "+test=testmode",
      "+test=drain_restop"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sloc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_32x46",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
