{
  "top": "amur_rtm",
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
    "rtl/rtm_regs.sv",
    "rtl/rtm_reset_sync.sv",
    "rtl/rtm_revision.sv",
    "rtl/rtm_scrambler.sv",
    "rtl/rtm_sync.sv",
    "rtl/rtm_syndrome.sv",
    "rtl/rtm_test_clock_mux.sv",
    "rtl/rtm_toggle_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core_a",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_core_b",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx0_clk_pam4",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx1_clk_pam4",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx2_clk_pam4",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx3_clk_pam4",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx4_clk_pam4",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx5_clk_pam4",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx6_clk_pam4",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx7_clk_pam4",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx0_clk_nrz",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx1_clk_nrz",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx2_clk_nrz",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx3_clk_nrz",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx4_clk_nrz",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx5_clk_nrz",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx6_clk_nrz",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx7_clk_nrz",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx7_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "amur_rtm_tb",
    "files": [
      "tb/cells/asap7_cells.sv",
      "tests/cells/asap7_tie_cells.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/rtm_tb_pkg.sv",
      "tb/amur_rtm_tb.sv",
      "tb/amur_rtm_align_lost.sv",
      "tb/amur_rtm_relock.sv",
      "tb/amur_rtm_deskew.sv",
      "tb/amur_rtm_crossings.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload64",
      "+test=workload32",
      "+test=minfill",
      "+test=errors",
      "+test=ppm_plus",
      "+test=ppm_minus",
      "+test=skew",
      "+test=resets",
      "+test=slip",
      "+test=rate_switch +align_lost",
      "+test=os_damage",
      "+test=lock_loss"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/flit.py",
  "macros": [
    "fakeregfile_64x64",
    "rtm_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/amur_rtm/block.mk",
    "sdc": [
      "constraints/amur_rtm.func64.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
