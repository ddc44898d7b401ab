#!/usr/bin/env bash
# One testbench run in poppy: bench_sim.sh FILELIST TOP [seed=N] [timescale=U/P] PLUSARGS...
# SIM_THREADS sets poppy's build and run threads (default 2), since poppy
# would otherwise take every core.
set -u
filelist=$1
top=$2
shift 2

# Turn the bench's words into poppy options
threads=${SIM_THREADS:-2}
options=(--threads "$threads" --build-threads "$threads")
while [[ $# -gt 0 ]]; do
  case $1 in
    seed=*) options+=(--seed "${1#seed=}") ;;
    timescale=*) options+=(--timescale "${1#timescale=}") ;;
    *) break ;;
  esac
  shift
done

exec poppy sim "${options[@]}" -f "$filelist" --top "$top" "$@"
