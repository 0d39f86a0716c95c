{
  "top": "waxwing",
  "files": [
    "rtl/waxwing_reset_sync.v",
    "rtl/waxwing_clock_gate.v",
    "rtl/waxwing_keep_net.v",
    "rtl/waxwing_priority.v",
    "rtl/waxwing_sram.v",
    "rtl/waxwing_window_match.v",
    "rtl/waxwing_axi_regs.v",
    "rtl/waxwing_ingress.v",
    "rtl/waxwing_scoreboard.v",
    "rtl/waxwing_queue_table.v",
    "rtl/waxwing_order_control.v",
    "rtl/waxwing_write_buffer.v",
    "rtl/waxwing_credit_buffer.v",
    "rtl/waxwing_egress.v",
    "rtl/waxwing_response.v",
    "rtl/waxwing.v"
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
      "tb/waxwing_tb.sv"
    ],
    "inc": [
      "tb"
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
      "+test=stress +seed=2"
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
