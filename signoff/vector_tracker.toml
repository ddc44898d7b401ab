include = "signoff/vector_tracker.limits.toml"
design = "design.json"
patience = 2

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
model = "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = "tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The SRAM views limit address and mask pins to 0.04 ns, which no cell of the library drives, and their tables end there. These pins are held to the constraints' 1.0 ns data limit instead."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the flops after the floorplan, and the chains are stitched after the first placement. Each chain drives its scan_out through an AND gate with scan_mode, so scan_out stays low in functional mode as in the RTL, which ties it low."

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

# Unread APB inputs
[[allow]]
what = "unread_input"
names = ["pprot", "paddr[0]", "paddr[1]"]
reason = "The interface specification (section Ports) has the block ignore pprot and paddr[1:0]: registers are 32-bit words on word addresses, and every access is served alike"

# Crossings, as the specification's table of crossings lists them
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_frontend.req", "u_host.u_registers.ack", "u_host.u_registers.in_reset"]
reason = "APB request level into the core, the acknowledge level and the core-in-reset status back to pclk, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_frontend.req_addr", "u_host.u_frontend.req_wdata", "u_host.u_frontend.req_strb", "u_host.u_frontend.req_write"]
to = ["u_host.u_registers.addr", "u_host.u_registers.wdata", "u_host.u_registers.strb", "u_host.u_registers.write"]
reason = "The request payload is held stable while the request is high, and the core copies it when its synchronised request first rises"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_registers.rsp_rdata", "u_host.u_registers.rsp_error"]
to = ["u_host.u_frontend.prdata", "u_host.u_frontend.pslverr"]
reason = "Read data and error are held stable while the acknowledge is high, and the front end takes them when its synchronised acknowledge rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.block_toggle", "u_capture.block_index"]
stages = 3
reason = "Block toggle and block index from the sample domain, each through a three-stage synchroniser; the index changes only between toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.sample_in_reset"]
reason = "Sample-in-reset status into the core through a two-stage synchroniser, one stage shorter than the toggle's so that it never arrives later"

[[crossing]]
scheme = "synchroniser"
from = ["u_scheduler.owned_buffer", "u_host.u_registers.cfg_capture"]
reason = "Owned buffer index and capture enable into the sample domain through two-stage synchronisers; both are quasi-static"

# Reset ports: released through a reset synchroniser in functional mode,
# and passed to the registers directly in scan shift by the scan_mode bypass
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn", "sample_rst_n"]
to = ["u_core_reset.stage", "u_apb_reset.stage", "u_sample_reset.stage"]
modes = ["func"]
reason = "Each reset port is asserted asynchronously and released through the reset synchroniser of its domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "presetn", "sample_rst_n"]
modes = ["shift"]
reason = "In scan shift scan_mode selects the raw reset ports in place of the synchronisers, and the tester holds them released"

[power]
workload = "test=workload"
