{
  "top": "nagara_slice_long",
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
    "rtl/slice/nagara_slice.sv"
  ],
  "inc": [],
  "defines": [
    "NAGARA_LONG"
  ],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 8.316,
      "target_ns": 8.316
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nagara_tb",
    "files": [
      "tb/nagara_tb_pkg.sv",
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
      "rtl/top/nagara_top.sv",
      "tb/nagara_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_long"
    ],
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload +cases=tests/cases_long",
      "+test=bursts +cases=tests/cases_long",
      "+test=edges +cases=tests/cases_long",
      "+test=finder +cases=tests/cases_long",
      "+test=queue_full +cases=tests/cases_long",
      "+test=spi +cases=tests/cases_long",
      "+test=resets +cases=tests/cases_long",
      "+test=reset_sweep +cases=tests/cases_long",
      "+test=clock_stop +cases=tests/cases_long",
      "+test=rclk_stop +cases=tests/cases_long"
    ],
    "defines": [
      "NAGARA_LONG"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nagara_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/nagara_slice_long/setup.tcl",
    "sdc": [
      "constraints/nagara_slice_func.sdc",
      "constraints/nagara_slice_drivers.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
