#!/usr/bin/env bash
# Top-level unit bench: scan, merge and registers with stand-in partitions.
# Usage: tests/unit/run_top.sh [seed]
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${root}/build/top/unit"
seed="${1:-1}"
mkdir -p "${build}"

# the stand-ins take the place of the real partitions in this bench only
sources=(
  "${root}/rtl/dde_pkg.sv"
  "${root}/tb/unit/dde_top_tb_pkg.sv"
  "${root}/rtl/reset_sync.sv"
  "${root}/rtl/sync_2ff.sv"
  "${root}/rtl/dde_queue.sv"
  "${root}/rtl/dde_scan.sv"
  "${root}/rtl/dde_out_fifo.sv"
  "${root}/rtl/dde_merge.sv"
  "${root}/rtl/apb_bridge.sv"
  "${root}/rtl/dde_regs.sv"
  "${root}/rtl/dde_passthru.sv"
  "${root}/rtl/scheat_dde.sv"
  "${root}/tb/unit/dde_front_standin.sv"
  "${root}/tb/unit/dde_lane_standin.sv"
  "${root}/tb/unit/dde_top_tb.sv"
)

verilator --binary --timing --assert -j 4 --build-jobs 4 \
  --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module dde_top_tb -Mdir "${build}/obj" -o dde_top_tb \
  "${sources[@]}" > "${build}/build.log" 2>&1 || { tail -40 "${build}/build.log"; exit 1; }

"${build}/obj/dde_top_tb" +seed="${seed}" ${TOP_TB_ARGS:-} | tee "${build}/run.log"
grep -q "^1 passed, 0 failed$" "${build}/run.log"
