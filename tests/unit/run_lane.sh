#!/usr/bin/env bash
# Lint, build and run the lane unit testbench. With --variants it also runs the
# lane at the other LANE_RATE and with a two-entry result write buffer.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/lane/unit
jobs=4

rtl=(
  "$root/rtl/dde_lane.sv"
  "$root/rtl/lane_ingress.sv"
  "$root/rtl/lane_unpack.sv"
  "$root/rtl/lane_accum.sv"
  "$root/rtl/lane_result.sv"
  "$root/rtl/lane_fixup.sv"
  "$root/rtl/rf_64x64.sv"
  "$root/rtl/sram_64x256.sv"
)
models=(
  "$root/tb/models/fakeregfile_64x64.sv"
  "$root/tb/models/fakeram7_64x256.sv"
)
bench=$root/tb/unit/dde_lane_tb.sv

passed=0
failed=0

result() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass: $2"
  else
    failed=$((failed + 1))
    echo "FAIL: $2"
  fi
}

# build NAME PACKAGE FILES...
build() {
  local name=$1
  shift
  mkdir -p "$build/$name"
  verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    -DLANE_PROBES --top-module dde_lane_tb -Mdir "$build/$name/obj" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$@" "${models[@]}" "$bench" -o lane_tb > "$build/$name/build.log" 2>&1
}

# run NAME MODE SEED BLOCKS [PLUSARGS]
run() {
  local name=$1 mode=$2 seed=$3 blocks=$4
  shift 4
  local log=$build/$name/$mode.$seed.log
  "$build/$name/obj/lane_tb" +mode="$mode" +seed="$seed" +blocks="$blocks" "$@" > "$log" 2>&1
  local status=$?
  grep -q '^PASS' "$log" || status=1
  grep '^FIGURE' "$log" | sed "s/^/  $name $mode: /"
  result $status "$name $mode seed $seed"
  [ $status -eq 0 ] || grep -E 'ERROR|FAIL|Assertion' "$log" | head -5
}

# copy FILE NAME EXPR: a variant of one source file, which must change
variant() {
  local file=$1 name=$2 expr=$3
  mkdir -p "$build/$name/src"
  sed "$expr" "$file" > "$build/$name/src/$(basename "$file")"
  ! cmp -s "$file" "$build/$name/src/$(basename "$file")"
}

mkdir -p "$build"

# lint
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module dde_lane "$root/rtl/dde_pkg.sv" "${rtl[@]}" \
  "${models[@]}" > "$build/lint.log" 2>&1
result $? "lint"

# base build
if build base "$root/rtl/dde_pkg.sv" "${rtl[@]}"; then
  for seed in 1 2 3 4; do
    run base random $seed 1000
  done
  run base short 1 400
  run base rate 1 400
else
  result 1 "build"
  tail -20 "$build/base/build.log"
fi

if [ "${1:-}" = "--variants" ]; then
  # the other lane rate
  if [ "$(grep -c 'LANE_RATE = 1;' "$root/rtl/dde_pkg.sv")" = 1 ]; then
    other='s/LANE_RATE = 1;/LANE_RATE = 2;/'
  else
    other='s/LANE_RATE = 2;/LANE_RATE = 1;/'
  fi
  if variant "$root/rtl/dde_pkg.sv" rate_other "$other" \
     && build rate_other "$build/rate_other/src/dde_pkg.sv" "${rtl[@]}"; then
    run rate_other random 5 600
    run rate_other short 1 200
    run rate_other rate 1 200
  else
    result 1 "build rate_other"
  fi

  # A two-entry write buffer must make the unpacker wait, and lose nothing.
  if variant "$root/rtl/dde_lane.sv" slots2 's/WRITE_SLOTS = 6;/WRITE_SLOTS = 2;/' \
     && build slots2 "$root/rtl/dde_pkg.sv" "$build/slots2/src/dde_lane.sv" "${rtl[@]:1}"; then
    run slots2 short 1 300 +write_stall
    run slots2 random 6 600 +write_stall
  else
    result 1 "build slots2"
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
