{
  "top": "vector_tracker",
  "files": [
    "build/lp/src/rtl/clock_gate.sv",
    "build/lp/src/rtl/sync_bit.sv",
    "build/lp/src/rtl/reset_sync.sv",
    "build/lp/src/rtl/sram_512x32.sv",
    "build/lp/src/rtl/sram_1024x8.sv",
    "build/lp/src/rtl/sram_256x32.sv",
    "build/lp/src/rtl/sample_capture.sv",
    "build/lp/src/rtl/apb_frontend.sv",
    "build/lp/src/rtl/host_registers.sv",
    "build/lp/src/rtl/host_interface.sv",
    "build/lp/src/rtl/pass_scheduler.sv",
    "build/lp/src/rtl/phase_accumulator.sv",
    "build/lp/src/rtl/replica_generator.sv",
    "build/lp/src/rtl/correlator_lane.sv",
    "build/lp/src/rtl/correlator_array.sv",
    "build/lp/src/rtl/grid_accumulator.sv",
    "build/lp/src/rtl/sequential_divider.sv",
    "build/lp/src/rtl/detector.sv",
    "build/lp/src/rtl/fma32.sv",
    "build/lp/src/rtl/filter_registers.sv",
    "build/lp/src/rtl/kalman_filter.sv",
    "build/lp/src/rtl/result_stream.sv",
    "build/lp/src/rtl/vector_tracker.sv"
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
      "build/lp/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "build/lp/src/tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv",
      "build/lp/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "build/lp/src/tb/vector_tracker_tb.sv"
    ],
    "inc": [
      "build/lp/src/tb"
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
      "+test=apb_map",
      "+test=lock_lost"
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
