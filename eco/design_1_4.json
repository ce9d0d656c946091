{
  "top": "vdcm_decoder",
  "files": [
    "build/r14/src/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vdcm_decoder_tb",
    "files": [
      "build/r14/src/tb/vdcm_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=modes,bpp12",
      "+test=geometry",
      "+test=reencoder",
      "+test=reset_decode",
      "+test=reset_fabric",
      "+test=frame_count",
      "+test=errors",
      "+test=workload",
      "+test=reset_both",
      "+test=rewrite",
      "+test=bus_error",
      "+test=row_after_job"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vdcm_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
