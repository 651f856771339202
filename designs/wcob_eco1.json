{
  "top": "wcob",
  "files": [
    "build/wcob_eco1/src/rtl/wcob_sync.v",
    "build/wcob_eco1/src/rtl/wcob_reset_sync.v",
    "build/wcob_eco1/src/rtl/wcob_clock_gate.v",
    "build/wcob_eco1/src/rtl/wcob_clock_mux.v",
    "build/wcob_eco1/src/rtl/wcob_crc32.v",
    "build/wcob_eco1/src/rtl/wcob_lane.v",
    "build/wcob_eco1/src/rtl/wcob_deskew.v",
    "build/wcob_eco1/src/rtl/wcob_link_decode.v",
    "build/wcob_eco1/src/rtl/wcob_link_queue.v",
    "build/wcob_eco1/src/rtl/wcob_link.v",
    "build/wcob_eco1/src/rtl/wcob_sram_data.v",
    "build/wcob_eco1/src/rtl/wcob_sram_meta.v",
    "build/wcob_eco1/src/rtl/wcob_reset_pipe.v",
    "build/wcob_eco1/src/rtl/wcob_link_receive.v",
    "build/wcob_eco1/src/rtl/wcob_link_fifo.v",
    "build/wcob_eco1/src/rtl/wcob_slot_check.v",
    "build/wcob_eco1/src/rtl/wcob_bank_arbiter.v",
    "build/wcob_eco1/src/rtl/wcob_tracker.v",
    "build/wcob_eco1/src/rtl/wcob_head_check.v",
    "build/wcob_eco1/src/rtl/wcob_commit.v",
    "build/wcob_eco1/src/rtl/wcob_merge.v",
    "build/wcob_eco1/src/rtl/wcob_output_buffer.v",
    "build/wcob_eco1/src/rtl/wcob_credit.v",
    "build/wcob_eco1/src/rtl/wcob_config_regs.v",
    "build/wcob_eco1/src/rtl/wcob.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "l0_rx_clk0",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "l0_rx_clk1",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "l0_rx_clk2",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "l0_rx_clk3",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "l1_rx_clk0",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "l1_rx_clk1",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "l1_rx_clk2",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "l1_rx_clk3",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "l2_rx_clk0",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "l2_rx_clk1",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "l2_rx_clk2",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "l2_rx_clk3",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "l3_rx_clk0",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "l3_rx_clk1",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "l3_rx_clk2",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "l3_rx_clk3",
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
      "port": "l0_rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "l0_rx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "l0_rx_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "l0_rx_rst3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "l1_rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "l1_rx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "l1_rx_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "l1_rx_rst3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "l2_rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "l2_rx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "l2_rx_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "l2_rx_rst3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "l3_rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "l3_rx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "l3_rx_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "l3_rx_rst3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wcob_tb",
    "files": [
      "build/wcob_eco1/src/tb/models/fakeram7_256x256.v",
      "build/wcob_eco1/src/tb/models/fakeram_256x64.v",
      "build/wcob_eco1/src/tb/wcob_bench_pkg.sv",
      "build/wcob_eco1/src/tb/wcob_reference.sv",
      "build/wcob_eco1/src/tb/wcob_lane_driver.sv",
      "build/wcob_eco1/src/tb/wcob_sender.sv",
      "build/wcob_eco1/src/tb/wcob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=gap",
      "+test=crc",
      "+test=markers",
      "+test=skew",
      "+test=core_reset",
      "+test=lane_reset",
      "+test=window",
      "+test=config",
      "+test=recovery",
      "+test=order"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/wcob_eco1/src/tb/wcob_reference.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "wcob_link"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wcob.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stores_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
