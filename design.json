{
  "top": "moorhen_bb",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/mbist_collar.sv",
    "rtl/crc16_ccitt.sv",
    "rtl/whitener.sv",
    "rtl/rf_rx.sv",
    "rtl/chan_filter.sv",
    "rtl/freq_disc.sv",
    "rtl/timing_rec.sv",
    "rtl/slicer.sv",
    "rtl/sync_corr.sv",
    "rtl/frame_rx.sv",
    "rtl/frame_tx.sv",
    "rtl/rf_ctl.sv",
    "rtl/slot_buf.sv",
    "rtl/track.sv",
    "rtl/crc16_nibble.sv",
    "rtl/host_rx.sv",
    "rtl/host_rx_fifo.sv",
    "rtl/packet_decoder.sv",
    "rtl/packet_builder.sv",
    "rtl/host_link.sv",
    "rtl/clk_rst.sv",
    "rtl/cfg_regs.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/mem_port.sv",
    "rtl/slot_timer.sv",
    "rtl/table_prefetch.sv",
    "rtl/slot_sched.sv",
    "rtl/pd_mover.sv",
    "rtl/pad_ring.sv",
    "rtl/moorhen_bb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "hclk_rx",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "moorhen_bb_tb",
    "files": [
      "tb/air_pkg.sv",
      "tb/scoreboard.sv",
      "tb/radio_model.sv",
      "tb/device_model.sv",
      "tb/host_bfm.sv",
      "tb/pin_monitor.sv",
      "tb/moorhen_bb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=resets",
      "+test=hostlink",
      "+test=radioerr",
      "+test=overload",
      "+test=restart",
      "+test=records",
      "+test=clockstop",
      "+test=launch"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/demod.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "track"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/moorhen_bb.mk",
    "sdc": [
      "constraints/moorhen_bb/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
