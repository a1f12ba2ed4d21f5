{
  "top": "u3ta",
  "files": [
    "build/eco2/src/rtl/u3ta_pkg.sv",
    "build/eco2/src/rtl/u3ta.sv",
    "build/eco2/src/rtl/u3ta_clock_ctrl.sv",
    "build/eco2/src/rtl/u3ta_clock_gate.sv",
    "build/eco2/src/rtl/u3ta_counters.sv",
    "build/eco2/src/rtl/u3ta_credit_mgr.sv",
    "build/eco2/src/rtl/u3ta_csr_bridge.sv",
    "build/eco2/src/rtl/u3ta_crc16.sv",
    "build/eco2/src/rtl/u3ta_eg_crc32.sv",
    "build/eco2/src/rtl/u3ta_eg_crc32_unzero.sv",
    "build/eco2/src/rtl/u3ta_egress.sv",
    "build/eco2/src/rtl/u3ta_ig_block_pool.sv",
    "build/eco2/src/rtl/u3ta_ig_crc32.sv",
    "build/eco2/src/rtl/u3ta_ig_stream.sv",
    "build/eco2/src/rtl/u3ta_ingress.sv",
    "build/eco2/src/rtl/u3ta_rebuilder.sv",
    "build/eco2/src/rtl/u3ta_reorder.sv",
    "build/eco2/src/rtl/u3ta_reset_sync.sv",
    "build/eco2/src/rtl/u3ta_rf_128x64.sv",
    "build/eco2/src/rtl/u3ta_ring_station.sv",
    "build/eco2/src/rtl/u3ta_rx_queue.sv",
    "build/eco2/src/rtl/u3ta_segmenter.sv",
    "build/eco2/src/rtl/u3ta_sram_256x128.sv",
    "build/eco2/src/rtl/u3ta_sync.sv",
    "build/eco2/src/rtl/u3ta_tx_queue.sv",
    "build/eco2/src/macros/fakeram_256x128.sv",
    "build/eco2/src/macros/fakeregfile_128x64.sv"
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
      "build/eco2/src/model/u3ta_model.sv",
      "build/eco2/src/tb/u3ta_tb_pkg.sv",
      "build/eco2/src/tb/hub_driver.sv",
      "build/eco2/src/tb/hub_monitor.sv",
      "build/eco2/src/tb/ring_master.sv",
      "build/eco2/src/tb/tunnel_channel.sv",
      "build/eco2/src/tb/u3ta_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases/sizes.txt"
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
  "model": "build/eco2/src/model/u3ta_model.sv",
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
