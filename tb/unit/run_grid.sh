#!/bin/sh
# Run a unit testbench in Verilator and in the simulator
# Usage: tb/unit/run_grid.sh UNIT [verilator|simulator|both] [seed]
set -e

unit=$1
which=${2:-both}
seed=${3:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/grid_det/$unit
mkdir -p "$build"
cd "$root"

case $unit in
  grid_accumulator)
    files="rtl/grid_accumulator.sv rtl/sram_512x32.sv tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv" ;;
  detector)
    files="rtl/sequential_divider.sv rtl/detector.sv" ;;
  result_stream)
    files="rtl/result_stream.sv" ;;
  *)
    echo "unknown unit $unit"
    exit 2 ;;
esac
files="tb/unit/clock_gate_model.sv $files tb/unit/${unit}_tb.sv"

# Runs: plusargs of each, one run a line
runs="+seed=$seed"
if [ "$unit" = detector ]; then
  python3 tb/unit/detector_vectors.py "$build/detector_vectors.hex" 300 "$seed"
  runs="$runs
+vectors=$build/detector_vectors.hex +count=300"
fi

# Build and run in Verilator
if [ "$which" != simulator ]; then
  echo "== $unit: Verilator"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "${unit}_tb" --Mdir "$build/obj_dir" $files > "$build/verilator_build.log" 2>&1 \
    || { cat "$build/verilator_build.log"; exit 1; }
  echo "$runs" | while read -r args; do
    echo "-- $args"
    "$build/obj_dir/V${unit}_tb" +verilator+seed+"$seed" $args | tee "$build/verilator.log"
    grep -q "^PASS" "$build/verilator.log"
  done
fi

# Run in the simulator
if [ "$which" != verilator ]; then
  echo "== $unit: simulator"
  printf '%s\n' $files > "$build/files.f"
  echo "$runs" | while read -r args; do
    echo "-- $args"
    tools/bench_sim.sh "$build/files.f" "${unit}_tb" seed="$seed" $args | tee "$build/simulator.log"
    grep -q "^PASS" "$build/simulator.log"
  done
fi
