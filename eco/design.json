{
  "top": "murter_rft",
  "files": [
    "build/eco1/src/rtl/rft_sync.sv",
    "build/eco1/src/rtl/rft_reset_sync.sv",
    "build/eco1/src/rtl/rft_clock_mux.sv",
    "build/eco1/src/rtl/rft_clock_gate.sv",
    "build/eco1/src/rtl/rft_sram_512x32.sv",
    "build/eco1/src/rtl/rft_handoff.sv",
    "build/eco1/src/rtl/rft_capture.sv",
    "build/eco1/src/rtl/rft_rate_buffer.sv",
    "build/eco1/src/rtl/rft_window_writer.sv",
    "build/eco1/src/rtl/rft_tap_store.sv",
    "build/eco1/src/rtl/rft_engine.sv",
    "build/eco1/src/rtl/rft_writeback.sv",
    "build/eco1/src/rtl/rft_ring.sv",
    "build/eco1/src/rtl/murter_rft.sv"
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
      "build/eco1/src/tb/rft_canceller_model.sv",
      "build/eco1/src/tb/rft_ring_master.sv",
      "build/eco1/src/tb/murter_rft_tb.sv"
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
  "model": "build/eco1/src/model/rft_model.py",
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
