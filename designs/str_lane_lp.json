{
  "top": "str_lane",
  "files": [
    "rtl/lane/str_lane_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_sp_512x64.sv",
    "rtl/lane/str_chirp_gen.sv",
    "rtl/lane/str_chirp_rom.sv",
    "rtl/lane/str_dechirp.sv",
    "rtl/lane/str_divider.sv",
    "rtl/lane/str_farrow.sv",
    "rtl/lane/str_fft.sv",
    "rtl/lane/str_fft_butterfly.sv",
    "rtl/lane/str_fft_energy.sv",
    "rtl/lane/str_fft_peak.sv",
    "rtl/lane/str_lane.sv",
    "rtl/lane/str_lane_ports.sv",
    "rtl/lane/str_loop_filter.sv",
    "rtl/lane/str_report_formatter.sv",
    "rtl/lane/str_resampler.sv",
    "rtl/lane/str_scheduler.sv",
    "rtl/lane/str_slot_state.sv",
    "rtl/lane/str_twiddle_rom.sv",
    "rtl/lane/str_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 8.680556,
      "target_ns": 8.680556
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "spec": "doc/plan.rst",
  "model": "model/str_model.py",
  "flow": {
    "config": "flow/str_lane_lp/config.mk",
    "sdc": [
      "constraints/str_lane_wide.sdc"
    ]
  },
  "bench": {
    "top": "str_tb",
    "files": [
      "rtl/common/reset_sync.sv",
      "rtl/common/sram_2p_256x32.sv",
      "rtl/common/switch_gate.sv",
      "rtl/common/switch_mux.sv",
      "rtl/common/switch_or.sv",
      "rtl/common/sync_2ff.sv",
      "rtl/top/str_clock_switch.sv",
      "rtl/top/str_config_decoder.sv",
      "rtl/top/str_event_queue.sv",
      "rtl/top/str_mode_control.sv",
      "rtl/top/str_report_fifo.sv",
      "rtl/top/str_report_merge.sv",
      "rtl/top/str_reset_control.sv",
      "rtl/top/str_sample_input.sv",
      "rtl/top/str_skid_buffer.sv",
      "rtl/top/str_slot_table.sv",
      "rtl/top/str_top.sv",
      "tb/str_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "instance": "dut.u_lane0",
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
      "+test=busy_race"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
