{
  "top": "rtm_lane",
  "files": [
    "rtl/rtm_pkg.sv",
    "rtl/rtm_sync.sv",
    "rtl/rtm_reset_sync.sv",
    "rtl/rtm_toggle_sync.sv",
    "rtl/rtm_test_clock_mux.sv",
    "rtl/rtm_clock_switch.sv",
    "rtl/rtm_lane_clock.sv",
    "rtl/rtm_clock_gate.sv",
    "rtl/rtm_scrambler.sv",
    "rtl/rtm_aligner.sv",
    "rtl/rtm_os_classifier.sv",
    "rtl/rtm_descrambler.sv",
    "rtl/rtm_cdc_fifo.sv",
    "rtl/rtm_deskew_buffer.sv",
    "rtl/rtm_lane_tx.sv",
    "rtl/rtm_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_pam4",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_nrz",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtm_lane_tb",
    "files": [
      "tb/cells/asap7_cells.sv",
      "tb/rtm_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=rx64",
      "+test=rx32",
      "+test=tx",
      "+test=resets",
      "+test=slip",
      "+test=rate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lane.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtm_lane/block.mk",
    "sdc": [
      "constraints/rtm_lane.func64.sdc"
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
