{
  "top": "lta_top",
  "files": [
    "build/eco/tree/rtl/lta_pkg.sv",
    "build/eco/tree/rtl/lta_clock_gate.sv",
    "build/eco/tree/rtl/lta_clock_mux.sv",
    "build/eco/tree/rtl/lta_ram_deskew.sv",
    "build/eco/tree/rtl/lta_ram_eb.sv",
    "build/eco/tree/rtl/lta_ram_table.sv",
    "build/eco/tree/rtl/lta_ram_trace.sv",
    "build/eco/tree/rtl/lta_reset_sync.sv",
    "build/eco/tree/rtl/lta_sync.sv",
    "build/eco/tree/rtl/lane_*.sv",
    "build/eco/tree/rtl/lta_lane.sv",
    "build/eco/tree/rtl/top_*.sv",
    "build/eco/tree/rtl/lta_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "rx_clk_0",
      "period_ns": 1.5515,
      "target_ns": 1.5515
    },
    {
      "port": "rx_clk_1",
      "period_ns": 1.5515,
      "target_ns": 1.5515
    },
    {
      "port": "rx_clk_2",
      "period_ns": 1.5515,
      "target_ns": 1.5515
    },
    {
      "port": "rx_clk_3",
      "period_ns": 1.5515,
      "target_ns": 1.5515
    },
    {
      "port": "rx_clk_4",
      "period_ns": 1.5515,
      "target_ns": 1.5515
    },
    {
      "port": "rx_clk_5",
      "period_ns": 1.5515,
      "target_ns": 1.5515
    },
    {
      "port": "rx_clk_6",
      "period_ns": 1.5515,
      "target_ns": 1.5515
    },
    {
      "port": "rx_clk_7",
      "period_ns": 1.5515,
      "target_ns": 1.5515
    },
    {
      "port": "trace_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trace_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lta_tb",
    "files": [
      "build/eco/tree/tb/models/*.v",
      "build/eco/tree/tb/lta_tb_pkg.sv",
      "build/eco/tree/tb/lta_tb_lane_driver.sv",
      "build/eco/tree/tb/lta_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tree/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=resets",
      "+test=trigger",
      "+test=registers",
      "+test=deskew_g3",
      "+test=deskew_g2",
      "+test=overload",
      "+test=overload_stall",
      "+test=gen2",
      "+test=apb_stop"
    ]
  },
  "spec": "build/eco/tree/doc/interface.rst",
  "model": null,
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "lta_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "build/eco/tree/flow/lta_top/config.mk",
    "sdc": [
      "build/eco/tree/constraints/lta_top.func.sdc"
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
