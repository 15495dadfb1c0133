{
  "top": "whelk_bank",
  "files": [
    "build/eco/src/rtl/pkg/whelk_pkg.sv",
    "build/eco/src/rtl/bank/*.sv"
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
      "build/eco/src/rtl/lib/*.sv",
      "build/eco/src/rtl/top/*.sv",
      "build/eco/src/model/whelk_ref.sv",
      "build/eco/src/tb/*.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank_0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=predictor",
      "+test=ordering",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_tap +scan_hold_from_ns=17000 +scan_hold_to_ns=18300",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+7",
      "+test=bist +fault_from_ns=50000 +tag_fault_word=21 +tag_fault_bit=40 +tag_fault_value=1 +data_fault_word=156 +data_fault_bit=77 +data_fault_value=0",
      "+test=ahb_tap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/whelk_ref.sv",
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
