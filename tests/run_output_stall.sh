#!/usr/bin/env bash
# Pages without blocks against a held result output, all three cases
# Usage: tests/run_output_stall.sh --rate 1|2 --rtl DIR [PLUSARGS...]
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
rate=""
rtl=""
while [ $# -gt 0 ]; do
  case "$1" in
    --rate) rate="$2"; shift 2 ;;
    --rtl) rtl="$2"; shift 2 ;;
    --) shift; break ;;
    --*) echo "unknown option $1" >&2; exit 2 ;;
    *) break ;;
  esac
done
extra=("$@")

if [ "${rate}" != 1 ] && [ "${rate}" != 2 ]; then
  echo "usage: $0 --rate 1|2 --rtl DIR [PLUSARGS...]" >&2
  exit 2
fi
if [ -z "${rtl}" ] || [ ! -d "${rtl}" ]; then
  echo "no RTL folder '${rtl}'" >&2
  exit 2
fi
rtl="$(cd "${rtl}" && pwd)"

# one build folder for each RTL folder and rate
tag="$(printf '%s' "${rtl}" | sha1sum | cut -c1-10)"
build="${root}/build/output_stall/rate${rate}-${tag}"
mkdir -p "${build}"
echo "${rtl}" > "${build}/rtl.txt"

# the top testbench's file list, with this bench in place of its own
sources=()
while read -r line; do
  case "${line}" in
    "" | tb/scheat_dde_tb.sv) ;;
    rtl/*) sources+=("${rtl}/${line#rtl/}") ;;
    *) sources+=("${root}/${line}") ;;
  esac
done < "${root}/tb/bench.f"
sources+=("${root}/tb/output_stall_tb.sv")
for file in "${sources[@]}"; do
  [ -f "${file}" ] || { echo "missing source ${file}" >&2; exit 1; }
done

defines=()
if [ "${rate}" = 2 ]; then
  defines+=(-DDDE_LANE_RATE=2)
fi

verilator --binary --timing --assert -j 4 --build-jobs 4 \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style "${defines[@]}" \
  --top-module output_stall_tb -Mdir "${build}/obj" -o output_stall_tb \
  "${sources[@]}" > "${build}/build.log" 2>&1 || { tail -40 "${build}/build.log"; exit 1; }

failed=0
counts=""
for name in empty one bad_header; do
  log="${build}/${name}.log"
  status=0
  "${build}/obj/output_stall_tb" +case="${name}" +rate="${rate}" "${extra[@]}" > "${log}" 2>&1 || status=$?
  grep -E '^(WAIT|STALL|DRAIN|FAIL)' "${log}" || true
  pages="$(sed -n 's/^STALL case [a-z_]* rate [0-9]* pages \([0-9]*\).*/\1/p' "${log}")"
  counts="${counts} ${name} ${pages:-none}"
  # an error of a bound check or of a final block leaves the exit code at 0
  if [ "${status}" -ne 0 ] || grep -qE '%Error|^Error' "${log}" || ! grep -q '^PASS$' "${log}"; then
    echo "FAIL ${name} at rate ${rate} (exit ${status}), log in ${log}"
    failed=$((failed + 1))
  else
    echo "PASS ${name} at rate ${rate}"
  fi
done

echo "rate ${rate}, pages taken before the input stopped:${counts}"
[ "${failed}" -eq 0 ]
