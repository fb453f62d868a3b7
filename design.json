{
  "top": "nagara_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/test_mux.sv",
    "rtl/slice/cluster_fifo.sv",
    "rtl/slice/cluster_finder.sv",
    "rtl/slice/hit_capture.sv",
    "rtl/slice/latency_ring.sv",
    "rtl/slice/ring_sram.sv",
    "rtl/slice/seed_carry.sv",
    "rtl/slice/slice_registers.sv",
    "rtl/slice/window_buffer.sv",
    "rtl/slice/nagara_slice.sv",
    "rtl/top/clock_reset.sv",
    "rtl/top/config_registers.sv",
    "rtl/top/edge_exchange.sv",
    "rtl/top/edge_ram.sv",
    "rtl/top/event_buffer.sv",
    "rtl/top/event_builder.sv",
    "rtl/top/event_ram.sv",
    "rtl/top/readout_link.sv",
    "rtl/top/ring_sequencer.sv",
    "rtl/top/spi_port.sv",
    "rtl/top/trigger_decoder.sv",
    "rtl/top/nagara_afe.sv",
    "rtl/top/nagara_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 8.316,
      "target_ns": 8.316
    },
    {
      "port": "bclk",
      "period_ns": 24.948,
      "target_ns": 24.948
    },
    {
      "port": "rclk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "nagara_tb",
    "files": [
      "tb/nagara_tb_pkg.sv",
      "tb/nagara_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=clock_stop",
      "+test=rclk_stop",
      "+test=edges",
      "+test=finder",
      "+test=bursts",
      "+test=queue_full",
      "+test=spi",
      "+test=resets",
      "+test=reset_sweep",
      "+test=commands",
      "+test=expiry"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nagara_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "nagara_slice",
    "nagara_afe"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/nagara_top/setup.tcl",
    "sdc": [
      "constraints/nagara_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
