{
  "top": "dce_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/port/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94117,
      "target_ns": 0.94117
    },
    {
      "port": "lane0_clk",
      "period_ns": 1.2043,
      "target_ns": 1.2043
    },
    {
      "port": "lane1_clk",
      "period_ns": 1.2043,
      "target_ns": 1.2043
    },
    {
      "port": "lane2_clk",
      "period_ns": 1.2043,
      "target_ns": 1.2043
    },
    {
      "port": "lane3_clk",
      "period_ns": 1.2043,
      "target_ns": 1.2043
    },
    {
      "port": "lane4_clk",
      "period_ns": 1.2043,
      "target_ns": 1.2043
    },
    {
      "port": "lane5_clk",
      "period_ns": 1.2043,
      "target_ns": 1.2043
    },
    {
      "port": "lane6_clk",
      "period_ns": 1.2043,
      "target_ns": 1.2043
    },
    {
      "port": "lane7_clk",
      "period_ns": 1.2043,
      "target_ns": 1.2043
    },
    {
      "port": "lane8_clk",
      "period_ns": 1.2043,
      "target_ns": 1.2043
    },
    {
      "port": "lane9_clk",
      "period_ns": 1.2043,
      "target_ns": 1.2043
    },
    {
      "port": "lane10_clk",
      "period_ns": 1.2043,
      "target_ns": 1.2043
    },
    {
      "port": "lane11_clk",
      "period_ns": 1.2043,
      "target_ns": 1.2043
    },
    {
      "port": "lane12_clk",
      "period_ns": 1.2043,
      "target_ns": 1.2043
    },
    {
      "port": "lane13_clk",
      "period_ns": 1.2043,
      "target_ns": 1.2043
    },
    {
      "port": "lane14_clk",
      "period_ns": 1.2043,
      "target_ns": 1.2043
    },
    {
      "port": "lane15_clk",
      "period_ns": 1.2043,
      "target_ns": 1.2043
    },
    {
      "port": "hclk",
      "period_ns": 1.6,
      "target_ns": 1.6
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane7_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane8_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane9_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane10_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane11_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane12_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane13_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane14_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane15_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dce_tb",
    "files": [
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
  "macros": [
    "fakeregfile_128x64",
    "dce_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dce_top/config.mk",
    "sdc": [
      "flow/dce_top/func.sdc"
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
