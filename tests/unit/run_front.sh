#!/bin/sh
# Front-end unit bench: every case in tests/cases with random gaps and credit
# returns, two page-event credit holds, and the throughput runs.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=${FRONT_CASES:-$root/tests/cases}
work=$root/build/front/unit
mkdir -p "$work"
cd "$root" || exit 1

passed=0
failed=0
pass() { passed=$((passed + 1)); echo "PASS $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1"; }

# build
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -y tb/models \
    rtl/dde_pkg.sv rtl/front_fifo.sv rtl/sram_256x128.sv rtl/front_ingress.sv \
    rtl/front_prescan.sv rtl/front_mover.sv rtl/dde_front.sv tb/unit/dde_front_tb.sv \
    --top-module dde_front_tb --Mdir "$work/obj" -o front_tb > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# one bench run and its comparison: name, case, bench options
run() {
  local name=$1
  local pages=$cases/$2.pages.hex
  local status
  shift 2
  if [ ! -f "$pages" ]; then
    fail "$name: $pages missing"
    return 1
  fi
  "$work/obj/front_tb" +pages="$pages" +dump="$work/$name.dump" "$@" > "$work/$name.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || grep -q "%Error" "$work/$name.log"; then
    grep "%Error" "$work/$name.log" | head -3
    fail "$name: bench exit $status"
    return 1
  fi
  if ! python3 tests/unit/front_check.py "$pages" "$work/$name.dump" > "$work/$name.check" 2>&1; then
    head -5 "$work/$name.check"
    fail "$name: lane view differs"
    return 1
  fi
  pass "$name"
  return 0
}

# rate run: the input may lose at most 2% to the front end, and the lane bus
# must finish within one wide block of the last beat
rate() {
  if run "$1" "$2" +rate=1; then
    local line
    line=$(grep "^RATE" "$work/$1.log")
    echo "    $line"
    if ! echo "$line" | awk '{ exit !($3 >= 0.98 && $14 <= 64) }'; then
      fail "$1: rate below bound"
    fi
  fi
}

found=0
for pages in "$cases"/*.pages.hex; do
  [ -f "$pages" ] || continue
  found=1
  name=$(basename "$pages" .pages.hex)
  run "$name-seed1" "$name" +seed=1
  run "$name-seed2" "$name" +seed=2 +gaps=60 +credits=30
done
if [ $found -eq 0 ]; then
  fail "no cases in $cases"
fi

# page-event credits held: the input must stop (600 one-value pages, bad headers)
run tiny-event-hold tiny +seed=3 +event_stall=1500
run errors-event-hold errors +seed=3 +event_stall=1500

# throughput with the source never pausing and the lanes taking every word
rate wide-rate wide
rate w32-rate w32

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
