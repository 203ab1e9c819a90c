#!/usr/bin/env bash
# Input pause bench on the top (tb/input_pause_tb.sv)
# Usage: tests/run_input_pause.sh [--rate 1|2] [--rtl DIR | --prescan FILE] [--four-state] [TEST...]
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "${root}"

rate=1
rtl="${root}/rtl"
prescan=""
four_state=0
tests=()
while [ $# -gt 0 ]; do
  case "$1" in
    --rate) rate="$2"; shift 2 ;;
    --rtl) rtl="$(realpath "$2")"; shift 2 ;;
    --prescan) prescan="$(realpath "$2")"; shift 2 ;;
    --four-state) four_state=1; shift ;;
    -h|--help) sed -n 3p "$0"; exit 0 ;;
    -*) echo "unknown option $1" >&2; exit 2 ;;
    *) tests+=("$1"); shift ;;
  esac
done
case "${rate}" in
  1|2) ;;
  *) echo "--rate must be 1 or 2" >&2; exit 2 ;;
esac
if [ ${#tests[@]} -eq 0 ]; then
  tests=(blocks_enable blocks_valid tail_enable tail_valid error_enable error_valid latency cut_valid)
fi

# cases must match their generator
python3 -m model.gen_input_pause --check

# file list: the bench's RTL and macro models, with the chosen RTL folder and prescan
tag="rate${rate}-$(printf '%s\n%s\n' "${rtl}" "${prescan}" | sha1sum | cut -c1-8)"
build="${root}/build/input_pause/${tag}"
mkdir -p "${build}"
list="${build}/files.f"
{
  echo "+define+DDE_LANE_RATE=${rate}"
  while read -r line; do
    case "${line}" in
      rtl/front_prescan.sv)
        echo "${prescan:-${rtl}/front_prescan.sv}" ;;
      rtl/*)
        echo "${rtl}/${line#rtl/}" ;;
      tb/models/*)
        echo "${root}/${line}" ;;
    esac
  done < tb/bench.f
  echo "${root}/tb/input_pause_tb.sv"
} > "${list}"
while read -r line; do
  case "${line}" in
    +*) ;;
    *) [ -f "${line}" ] || { echo "missing source ${line}" >&2; exit 1; } ;;
  esac
done < "${list}"
echo "lane rate ${rate}, RTL ${rtl}${prescan:+, prescan ${prescan}}, build ${build}"

threads="${THREADS:-4}"
pin=()
if [ -n "${CPUS:-}" ]; then
  pin=(taskset -c "${CPUS}")
fi

if [ "${four_state}" -eq 0 ]; then
  if ! "${pin[@]}" verilator --binary --timing --assert -j "${threads}" --build-jobs "${threads}" \
      --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module input_pause_tb -Mdir "${build}/obj" -o input_pause_tb \
      -f "${list}" > "${build}/build.log" 2>&1; then
    tail -30 "${build}/build.log"
    echo "FAIL build"
    exit 1
  fi
fi

passed=0
failed=0
for test in "${tests[@]}"; do
  status=0
  if [ "${four_state}" -eq 0 ]; then
    log="${build}/${test}.log"
    "${pin[@]}" "${build}/obj/input_pause_tb" +test="${test}" +period_ns=0.9091 > "${log}" 2>&1 || status=$?
  else
    log="${build}/${test}.four_state.log"
    tools/simulate.sh "${list}" input_pause_tb "${build}/four_state" +test="${test}" +period_ns=0.9091 \
      > "${log}" 2>&1 || status=$?
  fi
  grep -E "^(FIGURE|latency|input_pause)" "${log}" | sed 's/^/    /' || true
  # an error of a bound check or of a final block leaves the exit code at 0
  if [ "${status}" -eq 0 ] && ! grep -qE "BENCH FAIL|%Error|^Error" "${log}" && grep -q "^BENCH PASS" "${log}"; then
    passed=$((passed + 1))
    echo "PASS ${test} (rate ${rate})"
  else
    failed=$((failed + 1))
    grep -m 1 "BENCH FAIL" "${log}" | sed 's/^/    /' || tail -5 "${log}" | sed 's/^/    /'
    echo "FAIL ${test} (rate ${rate}), log ${log}"
  fi
done

echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
