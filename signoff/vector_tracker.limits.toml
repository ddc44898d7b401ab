# Limits of the vector_tracker block: GPS L1 C/A vector-tracking reacquisition
# engine, flat, sky130hd, long-life grade.
kind = "block"
kit = "sky130hd"

# Planned size, a ceiling at twice the estimate of 38,000 placed cells
cells = 76000

# Setup at ss 1.60 V 100 C, aged, and hold at ff, fresh, and at ss, aged
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[timing]
max_slew_ns = 1.0
max_delay_ns = 12.0

# Clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.658
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "sample_clk"
modes = ["func"]
period_ns = 244.379
uncertainty_ns = [0.05, 0.38]

# Clocks in scan shift mode: every clock port at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.38]

# Sample interface, west edge: 98 ns (40%) outside
[[timing.port]]
name = "sample_valid"
modes = ["func"]
input_ns = [0.0, 98.0]

[[timing.port]]
name = "sample_i*"
modes = ["func"]
input_ns = [0.0, 98.0]

[[timing.port]]
name = "sample_q*"
modes = ["func"]
input_ns = [0.0, 98.0]

# APB4 slave, south edge: 11.3 ns (45%) outside, both ways
[[timing.port]]
name = "psel"
modes = ["func"]
input_ns = [0.0, 11.3]

[[timing.port]]
name = "penable"
modes = ["func"]
input_ns = [0.0, 11.3]

[[timing.port]]
name = "pwrite"
modes = ["func"]
input_ns = [0.0, 11.3]

[[timing.port]]
name = "paddr*"
modes = ["func"]
input_ns = [0.0, 11.3]

[[timing.port]]
name = "pwdata*"
modes = ["func"]
input_ns = [0.0, 11.3]

[[timing.port]]
name = "pstrb*"
modes = ["func"]
input_ns = [0.0, 11.3]

[[timing.port]]
name = "pprot*"
modes = ["func"]
input_ns = [0.0, 11.3]

[[timing.port]]
name = "prdata*"
modes = ["func"]
output_ns = [0.0, 11.3]

[[timing.port]]
name = "pready"
modes = ["func"]
output_ns = [0.0, 11.3]

[[timing.port]]
name = "pslverr"
modes = ["func"]
output_ns = [0.0, 11.3]

# Result stream, east edge: 6.3 ns (50%) outside, each way
[[timing.port]]
name = "result_ready"
modes = ["func"]
input_ns = [0.0, 6.3]

[[timing.port]]
name = "result_valid"
modes = ["func"]
output_ns = [0.0, 6.3]

[[timing.port]]
name = "result_last"
modes = ["func"]
output_ns = [0.0, 6.3]

[[timing.port]]
name = "result_data*"
modes = ["func"]
output_ns = [0.0, 6.3]

# Scan chains in shift mode: 40% of the 50 ns shift period outside
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

# Drivers and loads at every port, in every mode
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Simulated cycle counts: one pass with its dump, the 36 passes of an
# epoch, and the filter's 24 updates with all predictions
[[goal]]
figure = "bench_pass_cycles"
min = 1024
max = 1056

[[goal]]
figure = "bench_epoch_cycles"
min = 36864
max = 38100

[[goal]]
figure = "bench_filter_cycles"
max = 30000

# Outline, fixed at RTL freeze: a 1.5:1 core of 3,117.42 x 2,078.08 um at
# 46% starting utilization (standard cells at synthesis and the ten macros
# over the core), and the die around it
[[goal]]
figure = "die_width_um"
min = 3137.6
max = 3137.7

[[goal]]
figure = "die_height_um"
min = 2099.8
max = 2099.9

[[goal]]
figure = "die_area_um2"
min = 6588000
max = 6589200
