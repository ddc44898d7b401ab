#!/usr/bin/env bash
# One testbench run in poppy: bench_sim.sh FILELIST TOP [seed=N] [timescale=U/P] PLUSARGS...
set -u
filelist=$1
top=$2
shift 2

# Turn the bench's words into poppy options
options=()
while [[ $# -gt 0 ]]; do
  case $1 in
    seed=*) options+=(--seed "${1#seed=}") ;;
    timescale=*) options+=(--timescale "${1#timescale=}") ;;
    *) break ;;
  esac
  shift
done

exec poppy sim "${options[@]}" -f "$filelist" --top "$top" "$@"
