{
  "top": "amur_rtm",
  "commit": "521367f",
  "files": [
    "rtl/rtm_fec_pkg.sv",
    "rtl/rtm_pkg.sv",
    "rtl/amur_rtm.sv",
    "rtl/rtm_aligner.sv",
    "rtl/rtm_cdc_fifo.sv",
    "rtl/rtm_clock_gate.sv",
    "rtl/rtm_clock_switch.sv",
    "rtl/rtm_config_shadow.sv",
    "rtl/rtm_core_clock.sv",
    "rtl/rtm_counters.sv",
    "rtl/rtm_crc_check.sv",
    "rtl/rtm_descrambler.sv",
    "rtl/rtm_deskew_buffer.sv",
    "rtl/rtm_deskew_ctrl.sv",
    "rtl/rtm_fec_decode.sv",
    "rtl/rtm_fifo_ctrl.sv",
    "rtl/rtm_fifo_ram.sv",
    "rtl/rtm_framer.sv",
    "rtl/rtm_lane.sv",
    "rtl/rtm_lane_clock.sv",
    "rtl/rtm_lane_slice.sv",
    "rtl/rtm_lane_tx.sv",
    "rtl/rtm_os_classifier.sv",
    "releases/1.3/rtl/rtm_regs.sv",
    "rtl/rtm_reset_sync.sv",
    "releases/1.3/rtl/rtm_revision.sv",
    "rtl/rtm_scrambler.sv",
    "rtl/rtm_sync.sv",
    "rtl/rtm_syndrome.sv",
    "rtl/rtm_test_clock_mux.sv",
    "rtl/rtm_toggle_sync.sv"
  ]
}
