{
  "top": "lta_lane",
  "files": [
    "rtl/lta_pkg.sv",
    "rtl/lta_clock_gate.sv",
    "rtl/lta_clock_mux.sv",
    "rtl/lta_ram_deskew.sv",
    "rtl/lta_ram_eb.sv",
    "rtl/lta_ram_table.sv",
    "rtl/lta_ram_trace.sv",
    "rtl/lta_reset_sync.sv",
    "rtl/lta_sync.sv",
    "rtl/lane_*.sv",
    "rtl/lta_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "rx_clk",
      "period_ns": 1.5515,
      "target_ns": 1.5515
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lta_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/top_*.sv",
      "rtl/lta_top.sv",
      "tb/models/*.v",
      "tb/lta_tb_pkg.sv",
      "tb/lta_tb_lane_driver.sv",
      "tb/lta_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=resets",
      "+test=trigger",
      "+test=registers",
      "+test=filter_disable",
      "+test=deskew_g2",
      "+test=overload",
      "+test=overload_stall",
      "+test=gen2",
      "+test=apb_stop",
      "+test=deskew_rx_resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lta_lane/config.mk",
    "sdc": [
      "constraints/lta_lane.func.sdc"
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
