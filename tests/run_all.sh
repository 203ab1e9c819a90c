#!/bin/bash
# The project's test command: model, unit benches, the top testbench with its
# coverage, the D1 bench and E0's with its mutants on their patched copies,
# the input pause, output stall and drain overlap benches at both lane rates,
# the lane's flow through placement with its equivalence check, the same at a
# lane rate of 2 with the bench and mutants there, and the early sign-off
# checks of every level.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
    tail -25 "build/ci/$name.log"
  fi
}

# a sign-off run: its exit code is 0 for PASS, OPEN and PARTIAL
verdict() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  tail -3 "$log"
  return $status
}

step model python3 -m pytest -q tests/test_model.py
step cases python3 -m model.check_cases
step unit_lane bash tests/unit/run_lane.sh --variants
step unit_front sh tests/unit/run_front.sh
step unit_top bash tests/unit/run_top.sh
step xcheck bash tests/run_xcheck.sh
step bench verdict build/ci/bench.signoff signoff/scheat_dde.toml \
  --only lock,design,bench,coverage --out build/ci/signoff_bench -j 8
step d1_src make d1-src
step bench_d1 verdict build/ci/bench_d1.signoff signoff/scheat_dde_d1.toml \
  --only lock,design,bench --out build/ci/signoff_bench_d1 -j 8
step e0_src make e0-src
step bench_e0 verdict build/ci/bench_e0.signoff signoff/scheat_dde_e0.toml \
  --only lock,design,bench,mutants --out build/ci/signoff_bench_e0 -j 8
step rate2_src make rate2-src
step pause_e0 bash tests/run_input_pause.sh --rate 1 --rtl build/e0/src/rtl
step pause_rate2 bash tests/run_input_pause.sh --rate 2 --rtl build/rate2/src/rtl
step stall_e0 bash tests/run_output_stall.sh --rate 1 --rtl build/e0/src/rtl
step stall_rate2 bash tests/run_output_stall.sh --rate 2 --rtl build/rate2/src/rtl
step overlap_e0 bash tests/run_drain_overlap.sh --rate 1 --rtl build/e0/src/rtl
step overlap_rate2 bash tests/run_drain_overlap.sh --rate 2 --rtl build/rate2/src/rtl
step flow_lane make ci-flow
step early_lane verdict build/ci/early_lane.signoff signoff/dde_lane.toml \
  --early build/dde_lane/place.def --out build/ci/early_lane -j 8
step bench_rate2 verdict build/ci/bench_rate2.signoff signoff/dde_lane_rate2.toml \
  --only lock,design,bench,mutants --out build/ci/signoff_bench_rate2 -j 8
step flow_lane_rate2 make ci-flow-rate2
step early_lane_rate2 verdict build/ci/early_lane_rate2.signoff signoff/dde_lane_rate2.toml \
  --early build/rate2/base/dde_lane/place.def --out build/ci/early_lane_rate2 -j 8
step synth_front make synth-dde_front
step early_front verdict build/ci/early_front.signoff signoff/dde_front.toml \
  --early build/dde_front/synth/netlist.v --out build/ci/early_front -j 8
step synth_top make synth-scheat_dde
step early_top verdict build/ci/early_top.signoff signoff/scheat_dde.toml \
  --early build/scheat_dde/synth/netlist.v --out build/ci/early_top -j 8
step synth_front_e0 make e0-synth-dde_front
step early_front_e0 verdict build/ci/early_front_e0.signoff signoff/dde_front_e0.toml \
  --early build/e0/front_base/dde_front/synth/netlist.v --out build/ci/early_front_e0 -j 8
step synth_top_e0 make e0-synth-scheat_dde
step early_top_e0 verdict build/ci/early_top_e0.signoff signoff/scheat_dde_e0.toml \
  --early build/e0/scheat_dde/synth/netlist.v --out build/ci/early_top_e0 -j 8

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
