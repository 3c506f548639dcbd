{
  "top": "ftl_channel",
  "files": [
    "build/eco1/src/rtl/common/ftl_pkg.sv",
    "build/eco1/src/rtl/common/ftl_clock_gate.sv",
    "build/eco1/src/rtl/common/ftl_reset_sync.sv",
    "build/eco1/src/rtl/common/ftl_sram_data.sv",
    "build/eco1/src/rtl/common/ftl_sram_tag.sv",
    "build/eco1/src/rtl/common/ftl_sync.sv",
    "build/eco1/src/rtl/channel/ch_age_matrix.sv",
    "build/eco1/src/rtl/channel/ch_arbiter.sv",
    "build/eco1/src/rtl/channel/ch_async_fifo.sv",
    "build/eco1/src/rtl/channel/ch_clkrst.sv",
    "build/eco1/src/rtl/channel/ch_cpl.sv",
    "build/eco1/src/rtl/channel/ch_cw_tagger.sv",
    "build/eco1/src/rtl/channel/ch_die_ctrl.sv",
    "build/eco1/src/rtl/channel/ch_flash_if.sv",
    "build/eco1/src/rtl/channel/ch_prog_data.sv",
    "build/eco1/src/rtl/channel/ch_read_queue.sv",
    "build/eco1/src/rtl/channel/ch_rx_capture.sv",
    "build/eco1/src/rtl/channel/ch_sequencer.sv",
    "build/eco1/src/rtl/channel/ch_slots.sv",
    "build/eco1/src/rtl/channel/ch_tx_launch.sv",
    "build/eco1/src/rtl/channel/ftl_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "txclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "txrst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rxrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ftl_quad_tb",
    "files": [
      "build/eco1/src/rtl/top/ftl_apb.sv",
      "build/eco1/src/rtl/top/ftl_apb_bridge.sv",
      "build/eco1/src/rtl/top/ftl_chan_boundary.sv",
      "build/eco1/src/rtl/top/ftl_clkrst.sv",
      "build/eco1/src/rtl/top/ftl_cmd_router.sv",
      "build/eco1/src/rtl/top/ftl_cpl_queue.sv",
      "build/eco1/src/rtl/top/ftl_cw_merge.sv",
      "build/eco1/src/rtl/top/ftl_lookup.sv",
      "build/eco1/src/rtl/top/ftl_lookup_credit.sv",
      "build/eco1/src/rtl/top/ftl_lookup_first.sv",
      "build/eco1/src/rtl/top/ftl_lookup_pick.sv",
      "build/eco1/src/rtl/top/ftl_map_bank.sv",
      "build/eco1/src/rtl/top/ftl_miss.sv",
      "build/eco1/src/rtl/top/ftl_park.sv",
      "build/eco1/src/rtl/top/ftl_pd_router.sv",
      "build/eco1/src/rtl/top/ftl_regs.sv",
      "build/eco1/src/rtl/top/ftl_wthru.sv",
      "build/eco1/src/rtl/top/ftl_quad.sv",
      "build/eco1/src/tb/models/fakeram7_256x34.sv",
      "build/eco1/src/tb/models/fakeram_256x64.sv",
      "build/eco1/src/tb/tb_flash_pkg.sv",
      "build/eco1/src/tb/tb_flash_channel.sv",
      "build/eco1/src/tb/tb_axi_dram.sv",
      "build/eco1/src/tb/tb_read_port_pkg.sv",
      "build/eco1/src/tb/tb_probe_pkg.sv",
      "build/eco1/src/tb/ftl_quad_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mapcache",
      "+test=latency",
      "+test=flash",
      "+test=stall_idle",
      "+test=park",
      "+test=reset_core",
      "+test=reset_tx",
      "+test=reset_rx",
      "+test=reset_apb",
      "+test=reset_min +seed=1",
      "+test=cache_order"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_chan0"
  },
  "spec": "doc/specification.rst",
  "model": "model/ftl_ref.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ftl_channel/config.mk",
    "sdc": [
      "constraints/ftl_channel_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
