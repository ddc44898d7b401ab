#!/bin/sh
# Run a unit bench in Verilator, or in the simulator with SIM=simulator
# usage: tb/unit/run.sh correlator|scheduler|capture
set -e
cd "$(dirname "$0")/../.."
unit=${1:?unit name}
build=build/unit/corr/$unit
mkdir -p "$build"

common="rtl/clock_gate.sv tb/unit/models/sky130_fd_sc_hd__sdlclkp_2.sv"
case $unit in
  correlator)
    top=correlator_tb
    files="tb/unit/correlator_tb.sv rtl/replica_generator.sv rtl/phase_accumulator.sv
           rtl/correlator_array.sv rtl/correlator_lane.sv rtl/sram_512x32.sv rtl/sram_1024x8.sv
           tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"
    ;;
  scheduler)
    top=pass_scheduler_tb
    files="tb/unit/pass_scheduler_tb.sv rtl/pass_scheduler.sv rtl/sync_bit.sv"
    ;;
  capture)
    top=sample_capture_tb
    files="tb/unit/sample_capture_tb.sv rtl/sample_capture.sv rtl/sync_bit.sv"
    ;;
  *)
    echo "unknown unit $unit" >&2
    exit 2
    ;;
esac

echo "building $top"
if [ "${SIM:-verilator}" = simulator ]; then
  printf '%s\n' $files $common > "$build/files.f"
  tools/bench_sim.sh "$build/files.f" "$top" | tee "$build/sim.log"
else
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
    --top-module "$top" -Mdir "$build/obj" $files $common > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; exit 1; }
  "$build/obj/V$top" +record="$build/record.txt" | tee "$build/sim.log"
fi
grep -q "^PASS $top" "$build/sim.log"

# Compare the correlator's lanes with the reference model
if [ "$unit" = correlator ] && [ "${SIM:-verilator}" != simulator ]; then
  python3 tb/unit/check_correlator_model.py "$build/record.txt"
fi
