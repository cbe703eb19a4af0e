{
  "top": "wcb",
  "files": [
    "build/eco2/src/rtl/wcb.sv",
    "build/eco2/src/rtl/wcb_apb_regs.sv",
    "build/eco2/src/rtl/wcb_axi_ingress.sv",
    "build/eco2/src/rtl/wcb_axi_master.sv",
    "build/eco2/src/rtl/wcb_cam.sv",
    "build/eco2/src/rtl/wcb_clock_gate.sv",
    "build/eco2/src/rtl/wcb_line_buffer.sv",
    "build/eco2/src/rtl/wcb_merge.sv",
    "build/eco2/src/rtl/wcb_release.sv",
    "build/eco2/src/rtl/wcb_reset_sync.sv",
    "build/eco2/src/rtl/wcb_ring_egress.sv",
    "build/eco2/src/rtl/wcb_ring_ingress.sv",
    "build/eco2/src/rtl/wcb_skid_buffer.sv",
    "build/eco2/src/rtl/wcb_snoop_tracker.sv",
    "build/eco2/src/rtl/wcb_sram_64x64.sv",
    "build/eco2/src/rtl/wcb_sync.sv"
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
      "build/eco2/src/model/wcb_ref_pkg.sv",
      "build/eco2/src/tb/wcb_apb_agent.sv",
      "build/eco2/src/tb/wcb_axi_device.sv",
      "build/eco2/src/tb/wcb_axi_slave_agent.sv",
      "build/eco2/src/tb/wcb_ring_agent.sv",
      "build/eco2/src/tb/wcb_scoreboard.sv",
      "build/eco2/src/tb/wcb_tests_axi.sv",
      "build/eco2/src/tb/wcb_tests_control.sv",
      "build/eco2/src/tb/wcb_tests_protocol.sv",
      "build/eco2/src/tb/wcb_tests_resets.sv",
      "build/eco2/src/tb/wcb_tests_traffic.sv",
      "build/eco2/src/tb/wcb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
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
  "model": "build/eco2/src/model/wcb_ref_pkg.sv",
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
