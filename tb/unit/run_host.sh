#!/bin/sh
# Run a testbench of the host interface or the top's wrappers
# Usage: tb/unit/run_host.sh UNIT [verilator|simulator|both]
set -e
unit=$1
which=${2:-both}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/host_top/$unit
kit=$PDK_ROOT/sky130A/libs.ref
mkdir -p "$build"
cd "$root"

case $unit in
  host_interface)
    rtl="rtl/sync_bit.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/sram_1024x8.sv rtl/sram_256x32.sv
         rtl/apb_frontend.sv rtl/host_registers.sv rtl/host_interface.sv" ;;
  *)
    echo "unknown unit $unit"
    exit 2 ;;
esac

# The kit's cell and macro models
models="$kit/sky130_fd_sc_hd/verilog/primitives.v $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
        $kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v
        $kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
        $kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
files="$models $rtl tb/unit/${unit}_tb.sv"

# Build and run in Verilator
if [ "$which" != simulator ]; then
  echo "== $unit: Verilator"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
    --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --top-module "${unit}_tb" \
    -Mdir "$build/obj_dir" $files > "$build/verilator_build.log" 2>&1 \
    || { tail -40 "$build/verilator_build.log"; exit 1; }
  "$build/obj_dir/V${unit}_tb" > "$build/verilator.log" 2>&1 || true
  grep -v -e " Reading " -e " Writing " "$build/verilator.log"
  grep -q "^BENCH PASS" "$build/verilator.log" && ! grep -q "BENCH FAIL" "$build/verilator.log" || { echo "$unit failed in Verilator"; exit 1; }
fi

# Run in the simulator
if [ "$which" != verilator ]; then
  echo "== $unit: simulator"
  printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY= $files > "$build/files.f"
  tools/bench_sim.sh "$build/files.f" "${unit}_tb" timescale=1ns/1ps > "$build/simulator.log" 2>&1 || true
  grep -v -e " Reading " -e " Writing " "$build/simulator.log" | tail -n 40
  grep -q "^BENCH PASS" "$build/simulator.log" && ! grep -q "BENCH FAIL" "$build/simulator.log" || { echo "$unit failed in the simulator"; exit 1; }
fi
