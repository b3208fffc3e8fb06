{
  "top": "ume_top",
  "files": [
    "rtl/ume_pkg.sv",
    "rtl/ume_clock_gate.sv",
    "rtl/ume_synchronizer.sv",
    "rtl/ume_bank_sram.sv",
    "rtl/ume_staging_regfile.sv",
    "rtl/ume_base_sram.sv",
    "rtl/ume_tile*.sv",
    "rtl/ume_pick_engine.sv",
    "rtl/ume_sched*.sv",
    "rtl/ume_top*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ctl_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ume_tb",
    "files": [
      "model/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ume_reference.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "ume_tile",
    "ume_sched"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ume_top.tcl",
    "sdc": [
      "constraints/ume_top.sdc"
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
