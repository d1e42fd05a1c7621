{
  "top": "ldpc_dec",
  "files": [
    "rtl/ldpc_pkg.sv",
    "rtl/ldpc_code_pkg.sv",
    "rtl/clk_gate.sv",
    "rtl/reset_reg.sv",
    "rtl/skid_buffer.sv",
    "rtl/event_pulse.sv",
    "rtl/ram_1r1w_128x64.sv",
    "rtl/llr_gen.sv",
    "rtl/load_ctrl.sv",
    "rtl/vn_lane.sv",
    "rtl/presort.sv",
    "rtl/bubble_cn.sv",
    "rtl/wb_lane.sv",
    "rtl/cnu.sv",
    "rtl/cnu_feed.sv",
    "rtl/sym_port.sv",
    "rtl/msg_port.sv",
    "rtl/sched.sv",
    "rtl/dec_out.sv",
    "rtl/axil_regs.sv",
    "rtl/ldpc_dec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "axi_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ldpc_dec_tb",
    "files": [
      "tb/ldpc_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=backpressure",
      "+test=nonconverge",
      "+test=regs",
      "+test=fullscale",
      "+test=duplicate",
      "+test=malformed",
      "+test=partial",
      "+test=slots_busy",
      "+test=saturate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ldpc/decoder.py",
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
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of Ultra-High Throughput Rate NB-LDPC Decoder (H. Harb, 2018)"
    ]
  }
}
