{
  "top": "vector_tracker",
  "files": [
    "build/l32_fix/src/rtl/clock_gate.sv",
    "build/l32_fix/src/rtl/sync_bit.sv",
    "build/l32_fix/src/rtl/reset_sync.sv",
    "build/l32_fix/src/rtl/sram_512x32.sv",
    "build/l32_fix/src/rtl/sram_1024x8.sv",
    "build/l32_fix/src/rtl/sram_256x32.sv",
    "build/l32_fix/src/rtl/sample_capture.sv",
    "build/l32_fix/src/rtl/apb_frontend.sv",
    "build/l32_fix/src/rtl/host_registers.sv",
    "build/l32_fix/src/rtl/host_interface.sv",
    "build/l32_fix/src/rtl/pass_scheduler.sv",
    "build/l32_fix/src/rtl/phase_accumulator.sv",
    "build/l32_fix/src/rtl/replica_generator.sv",
    "build/l32_fix/src/rtl/correlator_lane.sv",
    "build/l32_fix/src/rtl/correlator_array.sv",
    "build/l32_fix/src/rtl/grid_accumulator.sv",
    "build/l32_fix/src/rtl/sequential_divider.sv",
    "build/l32_fix/src/rtl/detector.sv",
    "build/l32_fix/src/rtl/fma32.sv",
    "build/l32_fix/src/rtl/filter_registers.sv",
    "build/l32_fix/src/rtl/kalman_filter.sv",
    "build/l32_fix/src/rtl/result_stream.sv",
    "build/l32_fix/src/rtl/vector_tracker.sv"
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
      "build/l32_fix/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "build/l32_fix/src/tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv",
      "build/l32_fix/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "build/l32_fix/src/tb/vector_tracker_tb.sv"
    ],
    "inc": [
      "build/l32_fix/src/tb"
    ],
    "data": [
      "tests/cases_l32",
      "tests/cases_lock_ratio"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=tests/cases_l32",
      "+test=mixed +cases=tests/cases_l32",
      "+test=timebase +cases=tests/cases_l32",
      "+test=full_scale +cases=tests/cases_l32",
      "+test=resets +cases=tests/cases_l32",
      "+test=toggle_resets +cases=tests/cases_l32",
      "+test=handshake_sweep +cases=tests/cases_l32",
      "+test=apb_map +cases=tests/cases_l32",
      "+test=lock_lost +cases=tests/cases_l32",
      "+test=lock_ratio_reset +cases=tests/cases_lock_ratio",
      "+test=reset_recovery +cases=tests/cases_l32",
      "+test=code_write_fetch +cases=tests/cases_l32"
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
