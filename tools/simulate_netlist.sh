#!/usr/bin/env bash
# Four-state simulation of routed netlists from an unknown start
# Usage: tools/simulate_netlist.sh build FILE_LIST TOP
#        tools/simulate_netlist.sh run FILE_LIST TOP SEED [PLUSARG...]
set -euo pipefail

step=$1
list=$2
top=$3
shift 3

if ! command -v poppy > /dev/null; then
  echo "simulate_netlist.sh: poppy is not on PATH" >&2
  exit 2
fi

# The cell models carry zero delays and zero-width checks, so their specify
# blocks are left out.
threads="${THREADS:-4}"
options=(-f "${list}" --top "${top}" --timescale 1ns/1ps -nospecify
         --threads "${threads}" --build-threads "${threads}")
pin=()
if [ -n "${CPUS:-}" ]; then
  pin=(taskset -c "${CPUS}")
fi

case "${step}" in
  build)
    exec "${pin[@]}" poppy elab "${options[@]}"
    ;;
  run)
    seed=$1
    shift
    exec "${pin[@]}" poppy sim "${options[@]}" --seed "${seed}" "$@"
    ;;
  *)
    echo "simulate_netlist.sh: unknown step ${step}, expected build or run" >&2
    exit 2
    ;;
esac
