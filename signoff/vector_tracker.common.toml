# Sign-off configuration shared by every level
# The workload run of [power] stands in each level's own file, since the
# 32-lane level names its cases in the run.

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
# The block toggle and index stand in each level's own files, since release
# 2.2 orders them anew.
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

# Coverage: branches that no input reaches at the built parameters
[[coverage.exclude]]
module = "kalman_filter"
text = ["end else if (filt_wr_gnt) begin"]
reason = "The filter writes its sets only after the epoch's last dump and its read-modify-write tail have ended, and host writes rank below it, so every filter write is granted in the cycle it is asked for"

[[coverage.exclude]]
module = "replica_generator"
text = ["if (fill_count != 5'd31) begin"]
reason = "The fill ends once the chip window is full, at a count of 7 plus half the window's chips (14 at 24 lanes), so the count never reaches its limit of 31"

[[coverage.exclude]]
module = "replica_generator"
text = ["take = (fill_left == 5'd1) ? 2'd1 : 2'd2;"]
reason = "At 24 lanes the chip window holds 14 chips, an even count filled two a cycle, so a single chip is never left over; only 26 and 30 lanes reach this arm"

[[coverage.exclude]]
module = "result_stream"
text = ["4'b00_11: write_word = sched_pkt_word3;", "default:  write_word = filt_pkt_word3;"]
reason = "Time-base and filter packets are two words long, so the word index stops at 2 for their sources, and no source has the code 3"

[power]
# Feed points at the strap ends on the block edge, written by
# scripts/power_sources.py from the floorplan DEF
sources.VGND = [
    ["met4", 37.260, 1.000], ["met4", 37.260, 2098.840], ["met4", 91.540, 1.000], ["met4", 91.540, 2098.840],
    ["met4", 145.820, 1.000], ["met4", 145.820, 2098.840], ["met4", 200.100, 1.000], ["met4", 200.100, 2098.840],
    ["met4", 254.380, 1.000], ["met4", 254.380, 2098.840], ["met4", 308.660, 1.000], ["met4", 308.660, 2098.840],
    ["met4", 362.940, 1.000], ["met4", 362.940, 2098.840], ["met4", 417.220, 1.000], ["met4", 417.220, 2098.840],
    ["met4", 471.500, 1.000], ["met4", 471.500, 2098.840], ["met4", 525.780, 1.000], ["met4", 525.780, 2098.840],
    ["met4", 580.060, 1.000], ["met4", 580.060, 2098.840], ["met4", 634.340, 1.000], ["met4", 634.340, 2098.840],
    ["met4", 688.620, 1.000], ["met4", 688.620, 2098.840], ["met4", 742.900, 1.000], ["met4", 742.900, 2098.840],
    ["met4", 797.180, 1.000], ["met4", 797.180, 2098.840], ["met4", 851.460, 1.000], ["met4", 851.460, 2098.840],
    ["met4", 905.740, 1.000], ["met4", 905.740, 2098.840], ["met4", 960.020, 1.000], ["met4", 960.020, 2098.840],
    ["met4", 1014.300, 1.000], ["met4", 1014.300, 2098.840], ["met4", 1068.580, 1.000], ["met4", 1068.580, 2098.840],
    ["met4", 1122.860, 1.000], ["met4", 1122.860, 2098.840], ["met4", 1177.140, 1.000], ["met4", 1177.140, 2098.840],
    ["met4", 1231.420, 1.000], ["met4", 1231.420, 2098.840], ["met4", 1285.700, 1.000], ["met4", 1285.700, 2098.840],
    ["met4", 1339.980, 1.000], ["met4", 1339.980, 2098.840], ["met4", 1394.260, 1.000], ["met4", 1394.260, 2098.840],
    ["met4", 1448.540, 1.000], ["met4", 1448.540, 2098.840], ["met4", 1502.820, 1.000], ["met4", 1502.820, 2098.840],
    ["met4", 1557.100, 1.000], ["met4", 1557.100, 2098.840], ["met4", 1611.380, 1.000], ["met4", 1611.380, 2098.840],
    ["met4", 1665.660, 1.000], ["met4", 1665.660, 2098.840], ["met4", 1719.940, 1.000], ["met4", 1719.940, 2098.840],
    ["met4", 1774.220, 1.000], ["met4", 1774.220, 2098.840], ["met4", 1828.500, 1.000], ["met4", 1828.500, 2098.840],
    ["met4", 1882.780, 1.000], ["met4", 1882.780, 2098.840], ["met4", 1937.060, 1.000], ["met4", 1937.060, 2098.840],
    ["met4", 1991.340, 1.000], ["met4", 1991.340, 2098.840], ["met4", 2045.620, 1.000], ["met4", 2045.620, 2098.840],
    ["met4", 2099.900, 1.000], ["met4", 2099.900, 2098.840], ["met4", 2154.180, 1.000], ["met4", 2154.180, 2098.840],
    ["met4", 2208.460, 1.000], ["met4", 2208.460, 2098.840], ["met4", 2262.740, 1.000], ["met4", 2262.740, 2098.840],
    ["met4", 2317.020, 1.000], ["met4", 2317.020, 2098.840], ["met4", 2371.300, 1.000], ["met4", 2371.300, 2098.840],
    ["met4", 2425.580, 1.000], ["met4", 2425.580, 2098.840], ["met4", 2479.860, 1.000], ["met4", 2479.860, 2098.840],
    ["met4", 2534.140, 1.000], ["met4", 2534.140, 2098.840], ["met4", 2588.420, 1.000], ["met4", 2588.420, 2098.840],
    ["met4", 2642.700, 1.000], ["met4", 2642.700, 2098.840], ["met4", 2696.980, 1.000], ["met4", 2696.980, 2098.840],
    ["met4", 2751.260, 1.000], ["met4", 2751.260, 2098.840], ["met4", 2805.540, 1.000], ["met4", 2805.540, 2098.840],
    ["met4", 2859.820, 1.000], ["met4", 2859.820, 2098.840], ["met4", 2914.100, 1.000], ["met4", 2914.100, 2098.840],
    ["met4", 2968.380, 1.000], ["met4", 2968.380, 2098.840], ["met4", 3022.660, 1.000], ["met4", 3022.660, 2098.840],
    ["met4", 3076.940, 1.000], ["met4", 3076.940, 2098.840], ["met5", 1.000, 38.080], ["met5", 1.000, 92.480],
    ["met5", 1.000, 146.880], ["met5", 1.000, 201.280], ["met5", 1.000, 255.680], ["met5", 1.000, 310.080],
    ["met5", 1.000, 364.480], ["met5", 1.000, 418.880], ["met5", 1.000, 473.280], ["met5", 1.000, 527.680],
    ["met5", 1.000, 582.080], ["met5", 1.000, 636.480], ["met5", 1.000, 690.880], ["met5", 1.000, 745.280],
    ["met5", 1.000, 799.680], ["met5", 1.000, 854.080], ["met5", 1.000, 908.480], ["met5", 1.000, 962.880],
    ["met5", 1.000, 1017.280], ["met5", 1.000, 1071.680], ["met5", 1.000, 1126.080], ["met5", 1.000, 1180.480],
    ["met5", 1.000, 1234.880], ["met5", 1.000, 1289.280], ["met5", 1.000, 1343.680], ["met5", 1.000, 1398.080],
    ["met5", 1.000, 1452.480], ["met5", 1.000, 1506.880], ["met5", 1.000, 1561.280], ["met5", 1.000, 1615.680],
    ["met5", 1.000, 1670.080], ["met5", 1.000, 1724.480], ["met5", 1.000, 1778.880], ["met5", 1.000, 1833.280],
    ["met5", 1.000, 1887.680], ["met5", 1.000, 1942.080], ["met5", 1.000, 1996.480], ["met5", 1.000, 2050.880],
    ["met5", 3136.660, 38.080], ["met5", 3136.660, 92.480], ["met5", 3136.660, 146.880], ["met5", 3136.660, 201.280],
    ["met5", 3136.660, 255.680], ["met5", 3136.660, 310.080], ["met5", 3136.660, 364.480], ["met5", 3136.660, 418.880],
    ["met5", 3136.660, 473.280], ["met5", 3136.660, 527.680], ["met5", 3136.660, 582.080], ["met5", 3136.660, 636.480],
    ["met5", 3136.660, 690.880], ["met5", 3136.660, 745.280], ["met5", 3136.660, 799.680], ["met5", 3136.660, 854.080],
    ["met5", 3136.660, 908.480], ["met5", 3136.660, 962.880], ["met5", 3136.660, 1017.280], ["met5", 3136.660, 1071.680],
    ["met5", 3136.660, 1126.080], ["met5", 3136.660, 1180.480], ["met5", 3136.660, 1234.880], ["met5", 3136.660, 1289.280],
    ["met5", 3136.660, 1343.680], ["met5", 3136.660, 1398.080], ["met5", 3136.660, 1452.480], ["met5", 3136.660, 1506.880],
    ["met5", 3136.660, 1561.280], ["met5", 3136.660, 1615.680], ["met5", 3136.660, 1670.080], ["met5", 3136.660, 1724.480],
    ["met5", 3136.660, 1778.880], ["met5", 3136.660, 1833.280], ["met5", 3136.660, 1887.680], ["met5", 3136.660, 1942.080],
    ["met5", 3136.660, 1996.480], ["met5", 3136.660, 2050.880]
]
sources.VPWR = [
    ["met4", 64.400, 1.000], ["met4", 64.400, 2098.840], ["met4", 118.680, 1.000], ["met4", 118.680, 2098.840],
    ["met4", 172.960, 1.000], ["met4", 172.960, 2098.840], ["met4", 227.240, 1.000], ["met4", 227.240, 2098.840],
    ["met4", 281.520, 1.000], ["met4", 281.520, 2098.840], ["met4", 335.800, 1.000], ["met4", 335.800, 2098.840],
    ["met4", 390.080, 1.000], ["met4", 390.080, 2098.840], ["met4", 444.360, 1.000], ["met4", 444.360, 2098.840],
    ["met4", 498.640, 1.000], ["met4", 498.640, 2098.840], ["met4", 552.920, 1.000], ["met4", 552.920, 2098.840],
    ["met4", 607.200, 1.000], ["met4", 607.200, 2098.840], ["met4", 661.480, 1.000], ["met4", 661.480, 2098.840],
    ["met4", 715.760, 1.000], ["met4", 715.760, 2098.840], ["met4", 770.040, 1.000], ["met4", 770.040, 2098.840],
    ["met4", 824.320, 1.000], ["met4", 824.320, 2098.840], ["met4", 878.600, 1.000], ["met4", 878.600, 2098.840],
    ["met4", 932.880, 1.000], ["met4", 932.880, 2098.840], ["met4", 987.160, 1.000], ["met4", 987.160, 2098.840],
    ["met4", 1041.440, 1.000], ["met4", 1041.440, 2098.840], ["met4", 1095.720, 1.000], ["met4", 1095.720, 2098.840],
    ["met4", 1150.000, 1.000], ["met4", 1150.000, 2098.840], ["met4", 1204.280, 1.000], ["met4", 1204.280, 2098.840],
    ["met4", 1258.560, 1.000], ["met4", 1258.560, 2098.840], ["met4", 1312.840, 1.000], ["met4", 1312.840, 2098.840],
    ["met4", 1367.120, 1.000], ["met4", 1367.120, 2098.840], ["met4", 1421.400, 1.000], ["met4", 1421.400, 2098.840],
    ["met4", 1475.680, 1.000], ["met4", 1475.680, 2098.840], ["met4", 1529.960, 1.000], ["met4", 1529.960, 2098.840],
    ["met4", 1584.240, 1.000], ["met4", 1584.240, 2098.840], ["met4", 1638.520, 1.000], ["met4", 1638.520, 2098.840],
    ["met4", 1692.800, 1.000], ["met4", 1692.800, 2098.840], ["met4", 1747.080, 1.000], ["met4", 1747.080, 2098.840],
    ["met4", 1801.360, 1.000], ["met4", 1801.360, 2098.840], ["met4", 1855.640, 1.000], ["met4", 1855.640, 2098.840],
    ["met4", 1909.920, 1.000], ["met4", 1909.920, 2098.840], ["met4", 1964.200, 1.000], ["met4", 1964.200, 2098.840],
    ["met4", 2018.480, 1.000], ["met4", 2018.480, 2098.840], ["met4", 2072.760, 1.000], ["met4", 2072.760, 2098.840],
    ["met4", 2127.040, 1.000], ["met4", 2127.040, 2098.840], ["met4", 2181.320, 1.000], ["met4", 2181.320, 2098.840],
    ["met4", 2235.600, 1.000], ["met4", 2235.600, 2098.840], ["met4", 2289.880, 1.000], ["met4", 2289.880, 2098.840],
    ["met4", 2344.160, 1.000], ["met4", 2344.160, 2098.840], ["met4", 2398.440, 1.000], ["met4", 2398.440, 2098.840],
    ["met4", 2452.720, 1.000], ["met4", 2452.720, 2098.840], ["met4", 2507.000, 1.000], ["met4", 2507.000, 2098.840],
    ["met4", 2561.280, 1.000], ["met4", 2561.280, 2098.840], ["met4", 2615.560, 1.000], ["met4", 2615.560, 2098.840],
    ["met4", 2669.840, 1.000], ["met4", 2669.840, 2098.840], ["met4", 2724.120, 1.000], ["met4", 2724.120, 2098.840],
    ["met4", 2778.400, 1.000], ["met4", 2778.400, 2098.840], ["met4", 2832.680, 1.000], ["met4", 2832.680, 2098.840],
    ["met4", 2886.960, 1.000], ["met4", 2886.960, 2098.840], ["met4", 2941.240, 1.000], ["met4", 2941.240, 2098.840],
    ["met4", 2995.520, 1.000], ["met4", 2995.520, 2098.840], ["met4", 3049.800, 1.000], ["met4", 3049.800, 2098.840],
    ["met4", 3104.080, 1.000], ["met4", 3104.080, 2098.840], ["met5", 1.000, 65.280], ["met5", 1.000, 119.680],
    ["met5", 1.000, 174.080], ["met5", 1.000, 228.480], ["met5", 1.000, 282.880], ["met5", 1.000, 337.280],
    ["met5", 1.000, 391.680], ["met5", 1.000, 446.080], ["met5", 1.000, 500.480], ["met5", 1.000, 554.880],
    ["met5", 1.000, 609.280], ["met5", 1.000, 663.680], ["met5", 1.000, 718.080], ["met5", 1.000, 772.480],
    ["met5", 1.000, 826.880], ["met5", 1.000, 881.280], ["met5", 1.000, 935.680], ["met5", 1.000, 990.080],
    ["met5", 1.000, 1044.480], ["met5", 1.000, 1098.880], ["met5", 1.000, 1153.280], ["met5", 1.000, 1207.680],
    ["met5", 1.000, 1262.080], ["met5", 1.000, 1316.480], ["met5", 1.000, 1370.880], ["met5", 1.000, 1425.280],
    ["met5", 1.000, 1479.680], ["met5", 1.000, 1534.080], ["met5", 1.000, 1588.480], ["met5", 1.000, 1642.880],
    ["met5", 1.000, 1697.280], ["met5", 1.000, 1751.680], ["met5", 1.000, 1806.080], ["met5", 1.000, 1860.480],
    ["met5", 1.000, 1914.880], ["met5", 1.000, 1969.280], ["met5", 1.000, 2023.680], ["met5", 1.000, 2078.080],
    ["met5", 3136.660, 65.280], ["met5", 3136.660, 119.680], ["met5", 3136.660, 174.080], ["met5", 3136.660, 228.480],
    ["met5", 3136.660, 282.880], ["met5", 3136.660, 337.280], ["met5", 3136.660, 391.680], ["met5", 3136.660, 446.080],
    ["met5", 3136.660, 500.480], ["met5", 3136.660, 554.880], ["met5", 3136.660, 609.280], ["met5", 3136.660, 663.680],
    ["met5", 3136.660, 718.080], ["met5", 3136.660, 772.480], ["met5", 3136.660, 826.880], ["met5", 3136.660, 881.280],
    ["met5", 3136.660, 935.680], ["met5", 3136.660, 990.080], ["met5", 3136.660, 1044.480], ["met5", 3136.660, 1098.880],
    ["met5", 3136.660, 1153.280], ["met5", 3136.660, 1207.680], ["met5", 3136.660, 1262.080], ["met5", 3136.660, 1316.480],
    ["met5", 3136.660, 1370.880], ["met5", 3136.660, 1425.280], ["met5", 3136.660, 1479.680], ["met5", 3136.660, 1534.080],
    ["met5", 3136.660, 1588.480], ["met5", 3136.660, 1642.880], ["met5", 3136.660, 1697.280], ["met5", 3136.660, 1751.680],
    ["met5", 3136.660, 1806.080], ["met5", 3136.660, 1860.480], ["met5", 3136.660, 1914.880], ["met5", 3136.660, 1969.280],
    ["met5", 3136.660, 2023.680], ["met5", 3136.660, 2078.080]
]

[[allow]]
what = "drivers"
names = ["clock_trunk_*_pair_net"]
reason = "Two clkinv_16 in parallel, with one input net and one output net, drive each long trunk net named *_pair_net. They switch together, so they never fight, and they halve the trunk's delay per millimetre (Clock stage budget in the specification)."
