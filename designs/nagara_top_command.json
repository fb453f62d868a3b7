{
  "top": "nagara_top",
  "files": [
    "build/nagara_top_command/src/rtl/common/clock_gate.sv",
    "build/nagara_top_command/src/rtl/common/reset_sync.sv",
    "build/nagara_top_command/src/rtl/common/sync_2ff.sv",
    "build/nagara_top_command/src/rtl/common/test_mux.sv",
    "build/nagara_top_command/src/rtl/slice/cluster_fifo.sv",
    "build/nagara_top_command/src/rtl/slice/cluster_finder.sv",
    "build/nagara_top_command/src/rtl/slice/hit_capture.sv",
    "build/nagara_top_command/src/rtl/slice/latency_ring.sv",
    "build/nagara_top_command/src/rtl/slice/ring_sram.sv",
    "build/nagara_top_command/src/rtl/slice/seed_carry.sv",
    "build/nagara_top_command/src/rtl/slice/slice_registers.sv",
    "build/nagara_top_command/src/rtl/slice/window_buffer.sv",
    "build/nagara_top_command/src/rtl/slice/nagara_slice.sv",
    "build/nagara_top_command/src/rtl/top/clock_reset.sv",
    "build/nagara_top_command/src/rtl/top/config_registers.sv",
    "build/nagara_top_command/src/rtl/top/edge_exchange.sv",
    "build/nagara_top_command/src/rtl/top/edge_ram.sv",
    "build/nagara_top_command/src/rtl/top/event_buffer.sv",
    "build/nagara_top_command/src/rtl/top/event_builder.sv",
    "build/nagara_top_command/src/rtl/top/event_ram.sv",
    "build/nagara_top_command/src/rtl/top/readout_link.sv",
    "build/nagara_top_command/src/rtl/top/ring_sequencer.sv",
    "build/nagara_top_command/src/rtl/top/spi_port.sv",
    "build/nagara_top_command/src/rtl/top/trigger_decoder.sv",
    "build/nagara_top_command/src/rtl/top/nagara_afe.sv",
    "build/nagara_top_command/src/rtl/top/nagara_top.sv"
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
      "build/nagara_top_command/src/tb/nagara_tb_pkg.sv",
      "build/nagara_top_command/src/tb/nagara_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/nagara_top_command/src/tests/cases"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/nagara_top_command/src/tests/cases",
      "+test=clock_stop +cases=build/nagara_top_command/src/tests/cases",
      "+test=rclk_stop +cases=build/nagara_top_command/src/tests/cases",
      "+test=edges +cases=build/nagara_top_command/src/tests/cases",
      "+test=finder +cases=build/nagara_top_command/src/tests/cases",
      "+test=bursts +cases=build/nagara_top_command/src/tests/cases",
      "+test=queue_full +cases=build/nagara_top_command/src/tests/cases",
      "+test=spi +cases=build/nagara_top_command/src/tests/cases",
      "+test=resets +cases=build/nagara_top_command/src/tests/cases",
      "+test=reset_sweep +cases=build/nagara_top_command/src/tests/cases",
      "+test=commands +cases=build/nagara_top_command/src/tests/cases",
      "+test=expiry +cases=build/nagara_top_command/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/nagara_top_command/src/model/nagara_model.py",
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
