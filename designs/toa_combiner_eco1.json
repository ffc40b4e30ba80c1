{
  "top": "toa_combiner",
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
    "rtl/toa_chain.sv",
    "rtl/toa_sync.sv",
    "rtl/toa_reset_sync.sv",
    "build/eco1/rtl/toa_register_file.sv",
    "build/eco1/rtl/toa_ahb_slave.sv",
    "rtl/toa_snapshot_fabric.sv",
    "rtl/toa_snapshot.sv",
    "rtl/toa_calibration_loader.sv",
    "rtl/toa_sequencer.sv",
    "rtl/toa_adder_tree.sv",
    "rtl/toa_threshold.sv",
    "rtl/toa_detector.sv",
    "rtl/toa_fit.sv",
    "rtl/toa_result.sv",
    "rtl/toa_combiner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "toa_tb",
    "files": [
      "build/eco1/tb/toa_model.sv",
      "build/eco1/tb/toa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=calibration +seed=2",
      "+test=detection",
      "+test=first_paths +seed=10",
      "+test=core_resets +seed=3",
      "+test=fabric_resets +seed=4",
      "+test=random +seed=5",
      "+test=probe +seed=8",
      "+test=threshold +seed=9",
      "+test=random +seed=6",
      "+test=random +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/tb/toa_model.sv",
  "macros": [
    "fakeram7_256x32",
    "toa_chain"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/toa_combiner/settings.tcl",
    "sdc": [
      "constraints/toa_combiner_func.sdc",
      "constraints/toa_combiner_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_measurement_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
