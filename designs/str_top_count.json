{
  "top": "str_top",
  "files": [
    "build/count/src/rtl/lane/str_lane_pkg.sv",
    "build/count/src/rtl/common/clock_gate.sv",
    "build/count/src/rtl/common/reset_sync.sv",
    "build/count/src/rtl/common/sram_2p_256x32.sv",
    "build/count/src/rtl/common/sram_sp_512x64.sv",
    "build/count/src/rtl/common/switch_gate.sv",
    "build/count/src/rtl/common/switch_mux.sv",
    "build/count/src/rtl/common/switch_or.sv",
    "build/count/src/rtl/common/sync_2ff.sv",
    "build/count/src/rtl/lane/str_chirp_gen.sv",
    "build/count/src/rtl/lane/str_chirp_rom.sv",
    "build/count/src/rtl/lane/str_dechirp.sv",
    "build/count/src/rtl/lane/str_divider.sv",
    "build/count/src/rtl/lane/str_farrow.sv",
    "build/count/src/rtl/lane/str_fft.sv",
    "build/count/src/rtl/lane/str_fft_butterfly.sv",
    "build/count/src/rtl/lane/str_fft_energy.sv",
    "build/count/src/rtl/lane/str_fft_peak.sv",
    "build/count/src/rtl/lane/str_lane.sv",
    "build/count/src/rtl/lane/str_lane_ports.sv",
    "build/count/src/rtl/lane/str_loop_filter.sv",
    "build/count/src/rtl/lane/str_report_formatter.sv",
    "build/count/src/rtl/lane/str_resampler.sv",
    "build/count/src/rtl/lane/str_scheduler.sv",
    "build/count/src/rtl/lane/str_slot_state.sv",
    "build/count/src/rtl/lane/str_twiddle_rom.sv",
    "build/count/src/rtl/lane/str_window.sv",
    "build/count/src/rtl/top/str_clock_switch.sv",
    "build/count/src/rtl/top/str_config_decoder.sv",
    "build/count/src/rtl/top/str_event_queue.sv",
    "build/count/src/rtl/top/str_mode_control.sv",
    "build/count/src/rtl/top/str_report_fifo.sv",
    "build/count/src/rtl/top/str_report_merge.sv",
    "build/count/src/rtl/top/str_reset_control.sv",
    "build/count/src/rtl/top/str_sample_input.sv",
    "build/count/src/rtl/top/str_skid_buffer.sv",
    "build/count/src/rtl/top/str_slot_table.sv",
    "build/count/src/rtl/top/str_top.sv"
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
  "model": "build/count/src/model/str_model.py",
  "flow": {
    "config": "flow/str_top/config.mk",
    "sdc": [
      "constraints/str_top_wide.sdc"
    ]
  },
  "bench": {
    "top": "str_tb",
    "files": [
      "build/count/src/tb/str_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/count/src/tests/cases"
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
