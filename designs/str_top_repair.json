{
  "top": "str_top",
  "files": [
    "build/repair/src/rtl/lane/str_lane_pkg.sv",
    "build/repair/src/rtl/common/clock_gate.sv",
    "build/repair/src/rtl/common/reset_sync.sv",
    "build/repair/src/rtl/common/sram_2p_256x32.sv",
    "build/repair/src/rtl/common/sram_sp_512x64.sv",
    "build/repair/src/rtl/common/switch_gate.sv",
    "build/repair/src/rtl/common/switch_mux.sv",
    "build/repair/src/rtl/common/switch_or.sv",
    "build/repair/src/rtl/common/sync_2ff.sv",
    "build/repair/src/rtl/lane/str_chirp_gen.sv",
    "build/repair/src/rtl/lane/str_chirp_rom.sv",
    "build/repair/src/rtl/lane/str_dechirp.sv",
    "build/repair/src/rtl/lane/str_divider.sv",
    "build/repair/src/rtl/lane/str_farrow.sv",
    "build/repair/src/rtl/lane/str_fft.sv",
    "build/repair/src/rtl/lane/str_fft_butterfly.sv",
    "build/repair/src/rtl/lane/str_fft_energy.sv",
    "build/repair/src/rtl/lane/str_fft_peak.sv",
    "build/repair/src/rtl/lane/str_lane.sv",
    "build/repair/src/rtl/lane/str_lane_ports.sv",
    "build/repair/src/rtl/lane/str_loop_filter.sv",
    "build/repair/src/rtl/lane/str_report_formatter.sv",
    "build/repair/src/rtl/lane/str_resampler.sv",
    "build/repair/src/rtl/lane/str_scheduler.sv",
    "build/repair/src/rtl/lane/str_slot_state.sv",
    "build/repair/src/rtl/lane/str_twiddle_rom.sv",
    "build/repair/src/rtl/lane/str_window.sv",
    "build/repair/src/rtl/top/str_clock_switch.sv",
    "build/repair/src/rtl/top/str_config_decoder.sv",
    "build/repair/src/rtl/top/str_event_queue.sv",
    "build/repair/src/rtl/top/str_mode_control.sv",
    "build/repair/src/rtl/top/str_report_fifo.sv",
    "build/repair/src/rtl/top/str_report_merge.sv",
    "build/repair/src/rtl/top/str_reset_control.sv",
    "build/repair/src/rtl/top/str_sample_input.sv",
    "build/repair/src/rtl/top/str_skid_buffer.sv",
    "build/repair/src/rtl/top/str_slot_table.sv",
    "build/repair/src/rtl/top/str_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_w",
      "period_ns": 8.680556,
      "target_ns": 8.680556
    },
    {
      "port": "clk_n",
      "period_ns": 34.722222,
      "target_ns": 34.722222
    },
    {
      "port": "clk_sys",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_sys_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dsp_n",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [
    "str_lane",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "spec": "doc/plan.rst",
  "model": "build/repair/src/model/str_model.py",
  "flow": {
    "config": "flow/str_top/config.mk",
    "sdc": [
      "constraints/str_top_wide.sdc"
    ]
  },
  "bench": {
    "top": "str_tb",
    "files": [
      "build/repair/src/tb/str_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/repair/src/tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=loop_latency",
      "+test=stop_start",
      "+test=mode_change",
      "+test=reset_dsp",
      "+test=reset_sys",
      "+test=reset_change",
      "+test=backpressure",
      "+test=config",
      "+test=busy_race",
      "+test=reset_start +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_cross +verilator+rand+reset+2 +verilator+seed+16"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
