{
  "top": "murter_rft",
  "files": [
    "rtl/rft_sync.sv",
    "rtl/rft_reset_sync.sv",
    "rtl/rft_clock_mux.sv",
    "rtl/rft_clock_gate.sv",
    "rtl/rft_sram_512x32.sv",
    "rtl/rft_tap_sram.sv",
    "rtl/rft_handoff.sv",
    "rtl/rft_capture.sv",
    "rtl/rft_rate_buffer.sv",
    "rtl/rft_window_writer.sv",
    "rtl/rft_tap_store.sv",
    "rtl/rft_engine.sv",
    "rtl/rft_writeback.sv",
    "rtl/rft_ring.sv",
    "rtl/murter_rft.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "clk_sym",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sym_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "murter_rft_tb",
    "files": [
      "tb/rft_canceller_model.sv",
      "tb/rft_ring_master.sv",
      "tb/murter_rft_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stress +seed=3",
      "+test=handshake +seed=5",
      "+test=handshake +seed=6",
      "+test=reset_sym",
      "+test=reset_dsp",
      "+test=reset_ring",
      "+test=collisions",
      "+test=ring +seed=2",
      "+test=next_step",
      "+test=next_step_ring",
      "+test=next_step_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rft_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/murter_rft.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "MAX2771 processor-free raw Ethernet recorder, README (window index and loss tagging)"
    ]
  }
}
