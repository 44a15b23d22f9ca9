#!/bin/sh
# Simulator hook

# Compile and run one testbench with a 1 ns default timescale on one thread
if [ "$#" -lt 3 ]; then
  echo "usage: tools/simulate.sh FILES.f TOP SEED [+PLUSARG ...]" >&2
  exit 2
fi
if ! command -v poppy >/dev/null 2>&1; then
  echo "simulate.sh: poppy is not on PATH" >&2
  exit 127
fi
files=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$files" --top "$top" --seed "$seed" --timescale 1ns/1ps --threads 1 --build-threads 2 "$@"
