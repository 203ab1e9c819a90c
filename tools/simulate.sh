#!/usr/bin/env bash
# Four-state RTL simulation from an unknown start
# Usage: tools/simulate.sh FILE_LIST TOP WORK_DIR [PLUSARG...]
set -euo pipefail

list=$1
top=$2
work=$3
shift 3
mkdir -p "${work}"

# Registers and memories start at X, which is the simulator's default, so no
# initialization option is given.
threads="${THREADS:-4}"
${CPUS:+taskset -c "${CPUS}"} poppy sim -f "${list}" --top "${top}" \
  --timescale 1ns/1ps --threads "${threads}" --build-threads "${threads}" \
  --cache "${work}/cache" "$@"
