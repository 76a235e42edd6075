{
  "top": "nce_top",
  "files": [
    "rtl/nce_coding_pkg.sv",
    "rtl/nce_clock_gate.sv",
    "rtl/nce_sync.sv",
    "rtl/nce_reset_sync.sv",
    "rtl/nce_regfile_64x64.sv",
    "rtl/nce_regfile_128x64.sv",
    "rtl/nce_staging.sv",
    "rtl/nce_scaler.sv",
    "rtl/nce_sizer.sv",
    "rtl/nce_coder.sv",
    "rtl/nce_packer.sv",
    "rtl/nce_packet_buffer.sv",
    "rtl/nce_slice.sv",
    "rtl/nce_ring.sv",
    "rtl/nce_config.sv",
    "rtl/nce_ingress.sv",
    "rtl/nce_input_buffer.sv",
    "rtl/nce_dealer.sv",
    "rtl/nce_rate_loop.sv",
    "rtl/nce_egress.sv",
    "rtl/nce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nce_top_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=idle",
      "+test=quarter",
      "+test=formats",
      "+test=backpressure",
      "+test=framing",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_config",
      "+test=wrap",
      "+test=zeros"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nce/__init__.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "nce_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nce_top/config.mk",
    "sdc": [
      "constraints/nce_top_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Universal Numerical Encoder and Profiler Reduces Computing's Memory Wall with Software, FPGA, and SoC Implementations (Wegener)"
    ]
  }
}
