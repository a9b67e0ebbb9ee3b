{
  "top": "dce_port",
  "files": [
    "rtl/common/*.sv",
    "rtl/port/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94117,
      "target_ns": 0.94117
    },
    {
      "port": "lane_a_clk",
      "period_ns": 1.2043,
      "target_ns": 1.2043
    },
    {
      "port": "lane_b_clk",
      "period_ns": 1.2043,
      "target_ns": 1.2043
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lane_a_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_b_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dce_tb",
    "files": [
      "rtl/top/*.sv",
      "models/fakeregfile_128x64.sv",
      "tb/dce_tb_pkg.sv",
      "tb/dce_tb_env_pkg.sv",
      "tb/dce_tb_sender.sv",
      "tb/dce_tb_fabric.sv",
      "tb/dce_tb_ahb.sv",
      "tb/dce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/block_codes.hex",
      "tests/cases/flit_crc.hex",
      "tests/cases/crc_abort.hex",
      "tests/cases/incompressible.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload,uneven_pairs",
      "+test=latency,incompressible",
      "+test=deskew,core_reset",
      "+test=lane_reset,hclk_reset",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+3",
      "+test=crc_abort,deskew +seed=2",
      "+test=ready_random",
      "+test=registers",
      "+test=scan_clock",
      "+test=marker_pairs",
      "+test=crc_last_flit",
      "+test=cut_flit"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dce_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dce_port/config.mk",
    "sdc": [
      "flow/dce_port/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
