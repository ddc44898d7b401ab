include = "signoff/vector_tracker.limits.toml"
design = "design.json"

[files]
synth = "build/synth/vector_tracker.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The layout is made with run-time copies of the SRAM abstracts that give
# each input pin an antenna gate area, which the kit's abstracts lack.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The SRAM views limit address and mask pins to 0.04 ns, which no cell of the library drives, and their tables end there. These pins are held to the constraints' 1.0 ns data limit instead."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the flops after the floorplan and the chains are stitched after the first placement; the RTL ties scan_out low."

# Scan ports in functional mode: the SCD pins keep their setup check with
# scan_en low, so the scan ports are timed at the shift mode's share (40%)
# of their chain's clock.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 40]

# Functional ports in scan shift: the same shares of the 50 ns shift
# period as in functional mode
[[timing.port]]
name = "sample_valid"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "sample_i*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "sample_q*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "psel"
modes = ["shift"]
input_ns = [0.0, 22.5]

[[timing.port]]
name = "penable"
modes = ["shift"]
input_ns = [0.0, 22.5]

[[timing.port]]
name = "pwrite"
modes = ["shift"]
input_ns = [0.0, 22.5]

[[timing.port]]
name = "paddr*"
modes = ["shift"]
input_ns = [0.0, 22.5]

[[timing.port]]
name = "pwdata*"
modes = ["shift"]
input_ns = [0.0, 22.5]

[[timing.port]]
name = "pstrb*"
modes = ["shift"]
input_ns = [0.0, 22.5]

[[timing.port]]
name = "pprot*"
modes = ["shift"]
input_ns = [0.0, 22.5]

[[timing.port]]
name = "prdata*"
modes = ["shift"]
output_ns = [0.0, 22.5]

[[timing.port]]
name = "pready"
modes = ["shift"]
output_ns = [0.0, 22.5]

[[timing.port]]
name = "pslverr"
modes = ["shift"]
output_ns = [0.0, 22.5]

[[timing.port]]
name = "result_ready"
modes = ["shift"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = "result_valid"
modes = ["shift"]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "result_last"
modes = ["shift"]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "result_data*"
modes = ["shift"]
output_ns = [0.0, 25.0]
