{
  "top": "ume_sched",
  "files": [
    "rtl/ume_pkg.sv",
    "rtl/ume_clock_gate.sv",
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
      "rtl/ume_synchronizer.sv",
      "rtl/ume_bank_sram.sv",
      "rtl/ume_staging_regfile.sv",
      "rtl/ume_tile*.sv",
      "rtl/ume_top*.sv",
      "model/ume_reference.sv",
      "tb/ume_bench.sv",
      "tb/ume_fabric.sv",
      "tb/ume_lane.sv",
      "tb/ume_edge_source.sv",
      "tb/ume_control_port.sv",
      "tb/ume_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +ctl_period_ns=2.5",
      "+test=random +seed=1 +ctl_period_ns=2.5",
      "+test=random +seed=2 +ctl_period_ns=2.5",
      "+test=random +seed=3 +ctl_period_ns=2.5",
      "+test=ordering",
      "+test=staging",
      "+test=table",
      "+test=reset_status",
      "+test=reset_control +ctl_period_ns=3.1",
      "+test=reset_core +ctl_period_ns=3.1",
      "+test=reset_traffic",
      "+test=sweep +ctl_period_ns=2.5"
    ],
    "instance": "dut.u_sched",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ume_reference.sv",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ume_sched.func.sdc"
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
