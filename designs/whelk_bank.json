{
  "top": "whelk_bank",
  "files": [
    "rtl/pkg/whelk_pkg.sv",
    "rtl/bank/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "whelk_tb",
    "files": [
      "rtl/lib/*.sv",
      "rtl/top/*.sv",
      "model/whelk_ref.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank_0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": null,
  "model": "model/whelk_ref.sv",
  "macros": [
    "fakeram_32x46",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/whelk_bank/config.mk",
    "sdc": [
      "sdc/whelk_bank/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
