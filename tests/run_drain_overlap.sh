#!/usr/bin/env bash
# Drain overlap bench on the top (tb/drain_overlap_tb.sv)
# Usage: tests/run_drain_overlap.sh --rate 1|2 --rtl DIR [--four-state] [PLUSARGS...]
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "${root}"

rate=""
rtl=""
four_state=0
while [ $# -gt 0 ]; do
  case "$1" in
    --rate) rate="$2"; shift 2 ;;
    --rtl) rtl="$2"; shift 2 ;;
    --four-state) four_state=1; shift ;;
    -h|--help) sed -n 3p "$0"; exit 0 ;;
    --) shift; break ;;
    --*) echo "unknown option $1" >&2; exit 2 ;;
    *) break ;;
  esac
done
extra=("$@")

if [ "${rate}" != 1 ] && [ "${rate}" != 2 ]; then
  echo "usage: $0 --rate 1|2 --rtl DIR [--four-state] [PLUSARGS...]" >&2
  exit 2
fi
if [ -z "${rtl}" ] || [ ! -d "${rtl}" ]; then
  echo "no RTL folder '${rtl}'" >&2
  exit 2
fi
rtl="$(cd "${rtl}" && pwd)"

# the case must match its generator
python3 -m model.gen_drain_overlap --check

# one build folder for each RTL folder and rate
tag="$(printf '%s' "${rtl}" | sha1sum | cut -c1-10)"
build="${root}/build/drain_overlap/rate${rate}-${tag}"
mkdir -p "${build}"
echo "${rtl}" > "${build}/rtl.txt"

# the top testbench's file list, with this bench in place of its own
list="${build}/files.f"
{
  echo "+define+DDE_LANE_RATE=${rate}"
  while read -r line; do
    case "${line}" in
      "" | tb/scheat_dde_tb.sv) ;;
      rtl/*) echo "${rtl}/${line#rtl/}" ;;
      *) echo "${root}/${line}" ;;
    esac
  done < tb/bench.f
  echo "${root}/tb/drain_overlap_tb.sv"
} > "${list}"
while read -r line; do
  case "${line}" in
    +*) ;;
    *) [ -f "${line}" ] || { echo "missing source ${line}" >&2; exit 1; } ;;
  esac
done < "${list}"
echo "lane rate ${rate}, RTL ${rtl}, build ${build}"

threads="${THREADS:-4}"
pin=()
if [ -n "${CPUS:-}" ]; then
  pin=(taskset -c "${CPUS}")
fi

status=0
if [ "${four_state}" -eq 0 ]; then
  log="${build}/drain_overlap.log"
  if ! "${pin[@]}" verilator --binary --timing --assert -j "${threads}" --build-jobs "${threads}" \
      --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module drain_overlap_tb -Mdir "${build}/obj" -o drain_overlap_tb \
      -f "${list}" > "${build}/build.log" 2>&1; then
    tail -30 "${build}/build.log"
    echo "FAIL build"
    exit 1
  fi
  "${pin[@]}" "${build}/obj/drain_overlap_tb" +rate="${rate}" "${extra[@]}" > "${log}" 2>&1 || status=$?
else
  log="${build}/drain_overlap.four_state.log"
  tools/simulate.sh "${list}" drain_overlap_tb "${build}/four_state" +rate="${rate}" "${extra[@]}" \
    > "${log}" 2>&1 || status=$?
fi

grep -E '^(CREDITS|PAGE|INPUT|FAIL)' "${log}" | sed 's/^/    /' || true
# an error of a bound check or of a final block leaves the exit code at 0
if [ "${status}" -ne 0 ] || grep -qE '%Error|^Error' "${log}" || ! grep -q '^PASS$' "${log}"; then
  echo "FAIL drain_overlap at rate ${rate} (exit ${status}), log in ${log}"
  exit 1
fi
echo "PASS drain_overlap at rate ${rate}"
