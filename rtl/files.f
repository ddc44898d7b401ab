rtl/clock_gate.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/sram_512x32.sv
rtl/sram_1024x8.sv
rtl/sram_256x32.sv
rtl/sample_capture.sv
rtl/apb_frontend.sv
rtl/host_registers.sv
rtl/host_interface.sv
rtl/pass_scheduler.sv
rtl/phase_accumulator.sv
rtl/replica_generator.sv
rtl/correlator_lane.sv
rtl/correlator_array.sv
rtl/grid_accumulator.sv
rtl/sequential_divider.sv
rtl/detector.sv
rtl/fma32.sv
rtl/filter_registers.sv
rtl/kalman_filter.sv
rtl/result_stream.sv
rtl/vector_tracker.sv
