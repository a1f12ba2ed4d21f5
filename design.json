{
  "top": "u3ta",
  "files": [
    "rtl/u3ta_pkg.sv",
    "rtl/u3ta.sv",
    "rtl/u3ta_clock_ctrl.sv",
    "rtl/u3ta_clock_gate.sv",
    "rtl/u3ta_counters.sv",
    "rtl/u3ta_credit_mgr.sv",
    "rtl/u3ta_csr_bridge.sv",
    "rtl/u3ta_crc16.sv",
    "rtl/u3ta_eg_crc32.sv",
    "rtl/u3ta_eg_crc32_unzero.sv",
    "rtl/u3ta_egress.sv",
    "rtl/u3ta_ig_block_pool.sv",
    "rtl/u3ta_ig_crc32.sv",
    "rtl/u3ta_ig_stream.sv",
    "rtl/u3ta_ingress.sv",
    "rtl/u3ta_rebuilder.sv",
    "rtl/u3ta_reorder.sv",
    "rtl/u3ta_reset_sync.sv",
    "rtl/u3ta_rf_128x64.sv",
    "rtl/u3ta_ring_station.sv",
    "rtl/u3ta_rx_queue.sv",
    "rtl/u3ta_segmenter.sv",
    "rtl/u3ta_sram_256x128.sv",
    "rtl/u3ta_sync.sv",
    "rtl/u3ta_tx_queue.sv",
    "macros/fakeram_256x128.sv",
    "macros/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "u3ta_tb",
    "files": [
      "model/u3ta_model.sv",
      "tb/u3ta_tb_pkg.sv",
      "tb/hub_driver.sv",
      "tb/hub_monitor.sv",
      "tb/ring_master.sv",
      "tb/tunnel_channel.sv",
      "tb/u3ta_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/sizes.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=credits",
      "+test=capacity",
      "+test=sizes",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=ring",
      "+test=idle",
      "+test=review"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/u3ta_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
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
