#!/usr/bin/env bash
# Four-state check of the top after reset, in the simulator
# Usage: tests/run_xcheck.sh [FILE_LIST]
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
list="$(realpath "${1:-${root}/tb/xcheck/xcheck.f}")"
build="${root}/build/xcheck"
mkdir -p "${build}"
cd "${root}"

# The file list names sources from the repository root.
status=0
tools/simulate.sh "${list}" xcheck_tb "${build}" > "${build}/run.log" 2>&1 || status=$?
grep -v '^\s*$' "${build}/run.log" | tail -n 25

if [ "${status}" -ne 0 ] || ! grep -q '^XCHECK PASS$' "${build}/run.log"; then
  echo "xcheck failed (exit ${status}), log in ${build}/run.log"
  exit 1
fi
