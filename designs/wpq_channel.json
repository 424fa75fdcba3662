{
  "top": "wpq_channel",
  "files": [
    "rtl/wpq_pkg.sv",
    "rtl/wpq_sram_256x128.sv",
    "rtl/wpq_regfile_64x64.sv",
    "rtl/wpq_clock_gate.sv",
    "rtl/wpq_clock_mux.sv",
    "rtl/wpq_clock_divider.sv",
    "rtl/wpq_sync.sv",
    "rtl/wpq_reset_sync.sv",
    "rtl/wpq_secded_enc.sv",
    "rtl/wpq_secded_dec.sv",
    "rtl/wpq_async_fifo.sv",
    "rtl/wpq_gearbox_tx.sv",
    "rtl/wpq_gearbox_rx.sv",
    "rtl/wpq_match_array.sv",
    "rtl/wpq_retry_engine.sv",
    "rtl/wpq_issue.sv",
    "rtl/wpq_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "mclk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "port": "mclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wpq_tb",
    "files": [
      "rtl/wpq_ingress.sv",
      "rtl/wpq_slot_alloc.sv",
      "rtl/wpq_line_store.sv",
      "rtl/wpq_response_merge.sv",
      "rtl/wpq_reg_port.sv",
      "rtl/wpq_regs.sv",
      "rtl/wpq_top.sv",
      "model/wpq_ref_model.sv",
      "tb/wpq_tb_pkg.sv",
      "tb/wpq_scoreboard.sv",
      "tb/wpq_handshake_check.sv",
      "tb/wpq_host_driver.sv",
      "tb/wpq_response_monitor.sv",
      "tb/wpq_remap_monitor.sv",
      "tb/wpq_reg_driver.sv",
      "tb/wpq_phy_model.sv",
      "tb/wpq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload",
      "+test=drain",
      "+test=hit_latency",
      "+test=read_write_order",
      "+test=response_backpressure",
      "+test=retry_remap",
      "+test=spare_exhausted",
      "+test=core_reset",
      "+test=mclk_reset",
      "+test=register_port",
      "+test=media_errors",
      "+test=random_mix"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/wpq_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/wpq_channel.func.sdc"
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
