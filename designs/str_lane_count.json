{
  "top": "str_lane",
  "files": [
    "build/count/src/rtl/lane/str_lane_pkg.sv",
    "build/count/src/rtl/common/clock_gate.sv",
    "build/count/src/rtl/common/sram_sp_512x64.sv",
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
    "build/count/src/rtl/lane/str_window.sv"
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
  "model": "build/count/src/model/str_model.py",
  "flow": {
    "config": "flow/str_lane_lp/config.mk",
    "sdc": [
      "constraints/str_lane_wide.sdc"
    ]
  },
  "bench": {
    "top": "str_tb",
    "files": [
      "build/count/src/rtl/common/reset_sync.sv",
      "build/count/src/rtl/common/sram_2p_256x32.sv",
      "build/count/src/rtl/common/switch_gate.sv",
      "build/count/src/rtl/common/switch_mux.sv",
      "build/count/src/rtl/common/switch_or.sv",
      "build/count/src/rtl/common/sync_2ff.sv",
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
      "build/count/src/rtl/top/str_top.sv",
      "build/count/src/tb/str_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/count/src/tests/cases"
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
