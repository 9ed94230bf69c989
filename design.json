{
  "top": "karajo_acq",
  "files": [
    "rtl/karajo_pkg.sv",
    "rtl/acq_back.sv",
    "rtl/acq_control.sv",
    "rtl/acq_front.sv",
    "rtl/capture_handoff.sv",
    "rtl/capture_link.sv",
    "rtl/carrier_nco.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/code_gen.sv",
    "rtl/code_walker.sv",
    "rtl/core_status.sv",
    "rtl/dft_butterfly.sv",
    "rtl/dft_twiddle.sv",
    "rtl/doppler_fft.sv",
    "rtl/karajo_acq.sv",
    "rtl/l1_capture.sv",
    "rtl/l5_capture.sv",
    "rtl/l5_select.sv",
    "rtl/lane.sv",
    "rtl/lane_array.sv",
    "rtl/level_monitor.sv",
    "rtl/link_handshake.sv",
    "rtl/llr_update.sv",
    "rtl/noise_divider.sv",
    "rtl/noise_norm.sv",
    "rtl/phase_loader.sv",
    "rtl/psum_writer.sv",
    "rtl/replay.sv",
    "rtl/report_queue.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_link.sv",
    "rtl/ring_node.sv",
    "rtl/sample_broadcast.sv",
    "rtl/sequencer.sv",
    "rtl/snapshot_sync.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/stop_control.sv",
    "rtl/survivor_list.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_3ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "l1_clk",
      "period_ns": 61.095,
      "target_ns": 61.095
    },
    {
      "port": "l5_clk",
      "period_ns": 48.876,
      "target_ns": 48.876
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "l1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "l5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "karajo_tb",
    "files": [
      "tb/tb_clock.sv",
      "tb/karajo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=restart",
      "+test=list",
      "+test=noise",
      "+test=window",
      "+test=evidence",
      "+test=backpressure",
      "+test=ring",
      "+test=l5off",
      "+test=stale",
      "+test=reset_each",
      "+test=reset_cross"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/karajo_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/karajo_acq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}