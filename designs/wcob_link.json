{
  "top": "wcob_link",
  "files": [
    "rtl/wcob_sync.v",
    "rtl/wcob_reset_sync.v",
    "rtl/wcob_clock_gate.v",
    "rtl/wcob_clock_mux.v",
    "rtl/wcob_crc32.v",
    "rtl/wcob_lane.v",
    "rtl/wcob_deskew.v",
    "rtl/wcob_link_decode.v",
    "rtl/wcob_link_queue.v",
    "rtl/wcob_link.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "rx_clk3",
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wcob_tb",
    "files": [
      "rtl/wcob_sram_data.v",
      "rtl/wcob_sram_meta.v",
      "rtl/wcob_reset_pipe.v",
      "rtl/wcob_link_receive.v",
      "rtl/wcob_link_fifo.v",
      "rtl/wcob_slot_check.v",
      "rtl/wcob_bank_arbiter.v",
      "rtl/wcob_tracker.v",
      "rtl/wcob_head_check.v",
      "rtl/wcob_commit.v",
      "rtl/wcob_merge.v",
      "rtl/wcob_output_buffer.v",
      "rtl/wcob_credit.v",
      "rtl/wcob_config_regs.v",
      "rtl/wcob.v",
      "tb/models/fakeram7_256x256.v",
      "tb/models/fakeram_256x64.v",
      "tb/wcob_bench_pkg.sv",
      "tb/wcob_reference.sv",
      "tb/wcob_lane_driver.sv",
      "tb/wcob_sender.sv",
      "tb/wcob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_link0",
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
  "model": "tb/wcob_reference.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wcob_link.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
