{
  "top": "hummock_atg",
  "files": [
    "rtl/atg_pkg.sv",
    "rtl/atg_sync.sv",
    "rtl/atg_clock_gate.sv",
    "rtl/atg_rf128x64.sv",
    "rtl/atg_ram256x64.sv",
    "rtl/atg_link.sv",
    "rtl/atg_cdc.sv",
    "rtl/atg_ring.sv",
    "rtl/atg_stim.sv",
    "rtl/atg_hazard.sv",
    "rtl/atg_issue.sv",
    "rtl/atg_wdata.sv",
    "rtl/atg_otable.sv",
    "rtl/atg_golden.sv",
    "rtl/atg_rcheck.sv",
    "rtl/atg_bcheck.sv",
    "rtl/atg_errlog.sv",
    "rtl/atg_control.sv",
    "rtl/hummock_atg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "aclk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "rclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "aresetn",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hummock_atg_tb",
    "files": [
      "tb/hummock_atg_tb_pkg.sv",
      "tb/tb_axi_subordinate.sv",
      "tb/tb_port_monitor.sv",
      "tb/tb_ring_controller.sv",
      "tb/tb_link_checker.sv",
      "tb/hummock_atg_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=faults_r",
      "+test=faults_b",
      "+test=timeout",
      "+test=log_full",
      "+test=aresetn",
      "+test=rresetn",
      "+test=directed",
      "+test=latency"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/atg_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hummock_atg_func.sdc"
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
