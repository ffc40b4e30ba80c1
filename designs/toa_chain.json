{
  "top": "toa_chain",
  "files": [
    "rtl/toa_pkg.sv",
    "rtl/toa_clock_gate.sv",
    "rtl/toa_sram.sv",
    "rtl/toa_tap_buffer.sv",
    "rtl/toa_chain_ingest.sv",
    "rtl/toa_chain_calibration.sv",
    "rtl/toa_read_address.sv",
    "rtl/toa_interpolator.sv",
    "rtl/toa_power.sv",
    "rtl/toa_chain.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "toa_chain_tb",
    "files": [
      "tb/toa_chain_monitor.sv",
      "tb/toa_chain_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=passes +seed=1",
      "+test=gaps +seed=2",
      "+test=resets +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/toa_model.sv",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/toa_chain/settings.tcl",
    "sdc": [
      "constraints/toa_chain.sdc"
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
