{
  "top": "ume_tile",
  "files": [
    "rtl/ume_pkg.sv",
    "rtl/ume_clock_gate.sv",
    "rtl/ume_synchronizer.sv",
    "rtl/ume_bank_sram.sv",
    "rtl/ume_staging_regfile.sv",
    "rtl/ume_base_sram.sv",
    "rtl/ume_tile*.sv"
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
      "rtl/ume_pick_engine.sv",
      "rtl/ume_sched*.sv",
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
    "instance": "dut.u_tile0"
  },
  "spec": "doc/interface.rst",
  "model": "model/ume_reference.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ume_tile.tcl",
    "sdc": [
      "constraints/ume_tile.sdc"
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
