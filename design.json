{
  "top": "drb_chip",
  "files": [
    "rtl/drb_pkg.sv",
    "rtl/drb_async_fifo.sv",
    "rtl/drb_chip.sv",
    "rtl/drb_clock_forward.sv",
    "rtl/drb_clock_gate.sv",
    "rtl/drb_clock_mux.sv",
    "rtl/drb_clocks.sv",
    "rtl/drb_core.sv",
    "rtl/drb_crc32_byte.sv",
    "rtl/drb_dup_filter.sv",
    "rtl/drb_host_gray_sync.sv",
    "rtl/drb_host_in.sv",
    "rtl/drb_host_in_read.sv",
    "rtl/drb_host_out.sv",
    "rtl/drb_host_out_write.sv",
    "rtl/drb_host_port.sv",
    "rtl/drb_link_monitor.sv",
    "rtl/drb_link_side.sv",
    "rtl/drb_mbist.sv",
    "rtl/drb_mbist_seq.sv",
    "rtl/drb_ram_sp256x64.sv",
    "rtl/drb_ram_tp256x32.sv",
    "rtl/drb_release_seq.sv",
    "rtl/drb_reorder.sv",
    "rtl/drb_reset_sync.sv",
    "rtl/drb_retransmit.sv",
    "rtl/drb_rx_port.sv",
    "rtl/drb_spi_regs.sv",
    "rtl/drb_spi_slave.sv",
    "rtl/drb_switch.sv",
    "rtl/drb_sync.sv",
    "rtl/drb_sync_fifo.sv",
    "rtl/drb_tx_port.sv",
    "rtl/drb_wrap_ctrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "clk_tx_ref",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rxa_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rxb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "hin_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "spi_cs_n",
      "active": "high"
    }
  ],
  "bench": {
    "top": "drb_chip_tb",
    "files": [
      "tb/drb_tb_pkg.sv",
      "tb/drb_tb_neighbor.sv",
      "tb/drb_tb_host.sv",
      "tb/drb_chip_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=wrap",
      "+test=replay_mid_frame",
      "+test=reorder",
      "+test=resync_reuse",
      "+test=crc",
      "+test=offset",
      "+test=credit",
      "+test=mbist",
      "+test=resets",
      "+test=spi"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/drb_tb_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/drb_chip.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}