{
  "top": "vector_tracker",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_1024x8.sv",
    "rtl/sram_256x32.sv",
    "rtl/sample_capture.sv",
    "rtl/apb_frontend.sv",
    "rtl/host_registers.sv",
    "rtl/host_interface.sv",
    "rtl/pass_scheduler.sv",
    "rtl/phase_accumulator.sv",
    "rtl/replica_generator.sv",
    "rtl/correlator_lane.sv",
    "rtl/correlator_array.sv",
    "rtl/grid_accumulator.sv",
    "rtl/sequential_divider.sv",
    "rtl/detector.sv",
    "rtl/fma32.sv",
    "rtl/filter_registers.sv",
    "rtl/kalman_filter.sv",
    "rtl/result_stream.sv",
    "rtl/vector_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.658,
      "target_ns": 12.658
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "sample_clk",
      "period_ns": 244.379,
      "target_ns": 244.379
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "sample_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vector_tracker_tb",
    "files": [
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "tb/vector_tracker_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=timebase",
      "+test=full_scale",
      "+test=resets",
      "+test=toggle_resets",
      "+test=handshake_sweep",
      "+test=apb_map"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vector_tracker_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_epoch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
