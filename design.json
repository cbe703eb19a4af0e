{
  "top": "wcb",
  "files": [
    "rtl/wcb.sv",
    "rtl/wcb_apb_regs.sv",
    "rtl/wcb_axi_ingress.sv",
    "rtl/wcb_axi_master.sv",
    "rtl/wcb_cam.sv",
    "rtl/wcb_clock_gate.sv",
    "rtl/wcb_line_buffer.sv",
    "rtl/wcb_merge.sv",
    "rtl/wcb_release.sv",
    "rtl/wcb_reset_sync.sv",
    "rtl/wcb_ring_egress.sv",
    "rtl/wcb_ring_ingress.sv",
    "rtl/wcb_skid_buffer.sv",
    "rtl/wcb_snoop_tracker.sv",
    "rtl/wcb_sram_64x64.sv",
    "rtl/wcb_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "wcb_tb",
    "files": [
      "model/wcb_ref_pkg.sv",
      "tb/wcb_apb_agent.sv",
      "tb/wcb_axi_device.sv",
      "tb/wcb_axi_slave_agent.sv",
      "tb/wcb_ring_agent.sv",
      "tb/wcb_scoreboard.sv",
      "tb/wcb_tests_axi.sv",
      "tb/wcb_tests_control.sv",
      "tb/wcb_tests_protocol.sv",
      "tb/wcb_tests_resets.sv",
      "tb/wcb_tests_traffic.sv",
      "tb/wcb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=closes",
      "+test=order +seed=1",
      "+test=order +seed=2",
      "+test=fences",
      "+test=snoops",
      "+test=axi",
      "+test=apb",
      "+test=resets",
      "+test=crossings"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wcb_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wcb_flow.sdc"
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