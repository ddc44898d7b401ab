#!/usr/bin/env bash
# Run one testbench run in poppy: bench_sim.sh FILELIST TOP PLUSARGS...
set -u
filelist=$1
top=$2
shift 2
exec poppy sim -f "$filelist" --top "$top" "$@"
