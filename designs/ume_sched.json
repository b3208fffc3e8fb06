{
  "top": "ume_sched",
  "files": [
    "rtl/ume_pkg.sv",
    "rtl/ume_clock_gate.sv",
    "rtl/ume_synchronizer.sv",
    "rtl/ume_bank_sram.sv",
    "rtl/ume_staging_regfile.sv",
    "rtl/ume_base_sram.sv",
    "rtl/ume_pick_engine.sv",
    "rtl/ume_sched*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ume_tb",
    "files": [
      "rtl/ume_tile*.sv",
      "rtl/ume_top*.sv",
      "model/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ],
    "instance": "dut.u_sched"
  },
  "spec": "doc/interface.rst",
  "model": "model/ume_reference.sv",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ume_sched.tcl",
    "sdc": [
      "constraints/ume_sched.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
