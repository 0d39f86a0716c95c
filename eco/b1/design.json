{
  "top": "waxwing",
  "files": [
    "build/waxwing/b1/rtl/waxwing_reset_sync.v",
    "build/waxwing/b1/rtl/waxwing_clock_gate.v",
    "build/waxwing/b1/rtl/waxwing_keep_net.v",
    "build/waxwing/b1/rtl/waxwing_priority.v",
    "build/waxwing/b1/rtl/waxwing_sram.v",
    "build/waxwing/b1/rtl/waxwing_window_match.v",
    "build/waxwing/b1/rtl/waxwing_axi_regs.v",
    "build/waxwing/b1/rtl/waxwing_ingress.v",
    "build/waxwing/b1/rtl/waxwing_scoreboard.v",
    "build/waxwing/b1/rtl/waxwing_queue_table.v",
    "build/waxwing/b1/rtl/waxwing_order_control.v",
    "build/waxwing/b1/rtl/waxwing_write_buffer.v",
    "build/waxwing/b1/rtl/waxwing_credit_buffer.v",
    "build/waxwing/b1/rtl/waxwing_egress.v",
    "build/waxwing/b1/rtl/waxwing_response.v",
    "build/waxwing/b1/rtl/waxwing.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axi_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "waxwing_tb",
    "files": [
      "model/waxwing_reference.sv",
      "build/waxwing/b1/tb/waxwing_tb.sv"
    ],
    "inc": [
      "build/waxwing/b1/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=fence",
      "+test=windows",
      "+test=backpressure",
      "+test=review",
      "+test=second_review",
      "+test=model_cases",
      "+test=stress +seed=2",
      "+test=b1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/waxwing_reference.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Dynamic Reconfigurable Ternary Content Addressable Memory for OpenFlow-Compliant Low-Power Packet Processing",
      "NAND-NOR TCAM Circuit Project Report"
    ]
  }
}
