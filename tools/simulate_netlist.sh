#!/bin/sh
# Netlist simulator hook

# Compile and run one gate-level testbench in four states, from X, with the cells' specify blocks off
if [ "$#" -lt 3 ]; then
  echo "usage: tools/simulate_netlist.sh FILES.f TOP SEED [+PLUSARG ...]" >&2
  exit 2
fi
if ! command -v poppy >/dev/null 2>&1; then
  echo "simulate_netlist.sh: poppy is not on PATH" >&2
  exit 127
fi
files=$1
top=$2
seed=$3
shift 3
threads=${SIM_THREADS:-4}
exec poppy sim -f "$files" --top "$top" --seed "$seed" --timescale 1ns/1ps -nospecify \
  --threads "$threads" --build-threads "$threads" "$@"
