{
  "top": "karajo_acq",
  "files": [
    "build/eco/src/rtl/karajo_pkg.sv",
    "build/eco/src/rtl/acq_back.sv",
    "build/eco/src/rtl/acq_control.sv",
    "build/eco/src/rtl/acq_front.sv",
    "build/eco/src/rtl/capture_handoff.sv",
    "build/eco/src/rtl/capture_link.sv",
    "build/eco/src/rtl/carrier_nco.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/clock_reset.sv",
    "build/eco/src/rtl/code_gen.sv",
    "build/eco/src/rtl/code_walker.sv",
    "build/eco/src/rtl/core_status.sv",
    "build/eco/src/rtl/dft_butterfly.sv",
    "build/eco/src/rtl/dft_twiddle.sv",
    "build/eco/src/rtl/doppler_fft.sv",
    "build/eco/src/rtl/karajo_acq.sv",
    "build/eco/src/rtl/l1_capture.sv",
    "build/eco/src/rtl/l5_capture.sv",
    "build/eco/src/rtl/l5_select.sv",
    "build/eco/src/rtl/lane.sv",
    "build/eco/src/rtl/lane_array.sv",
    "build/eco/src/rtl/level_monitor.sv",
    "build/eco/src/rtl/link_handshake.sv",
    "build/eco/src/rtl/llr_update.sv",
    "build/eco/src/rtl/noise_divider.sv",
    "build/eco/src/rtl/noise_norm.sv",
    "build/eco/src/rtl/phase_loader.sv",
    "build/eco/src/rtl/psum_writer.sv",
    "build/eco/src/rtl/replay.sv",
    "build/eco/src/rtl/report_queue.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/ring_link.sv",
    "build/eco/src/rtl/ring_node.sv",
    "build/eco/src/rtl/sample_broadcast.sv",
    "build/eco/src/rtl/sequencer.sv",
    "build/eco/src/rtl/snapshot_sync.sv",
    "build/eco/src/rtl/sram_1p_512x64.sv",
    "build/eco/src/rtl/sram_2p_512x32.sv",
    "build/eco/src/rtl/stop_control.sv",
    "build/eco/src/rtl/survivor_list.sv",
    "build/eco/src/rtl/sync_2ff.sv"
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
      "build/eco/src/tb/tb_clock.sv",
      "build/eco/src/tb/karajo_tb.sv"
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
