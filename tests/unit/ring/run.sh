#!/usr/bin/env bash
# Register ring node unit tests in Verilator, from random start states
set -u

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${RING_BUILD:-$root/build/ring}"
rtl="${RING_RTL:-$root/rtl}"
seeds="${RING_SEEDS:-1 2 3 4 5}"

if ! command -v verilator >/dev/null 2>&1; then
  echo "FAIL: verilator not found"
  exit 1
fi

mkdir -p "$build"
sources=(
  "$rtl/spdm_sync.sv"
  "$rtl/spdm_reset_sync.sv"
  "$rtl/spdm_ring_link.sv"
  "$rtl/spdm_ring_agent.sv"
  "$rtl/spdm_ring_node.sv"
  "$here/tb_ring.sv"
)

# lint of the node alone
if [ "${RING_LINT:-on}" = "skip" ]; then
  echo "lint skipped (RING_LINT=skip)"
elif ! verilator --lint-only -Wall --top-module spdm_ring_node "${sources[@]:0:5}" >"$build/lint.log" 2>&1; then
  cat "$build/lint.log"
  echo "FAIL: lint"
  exit 1
fi

if ! verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --timescale 1ps/1ps \
    --top-module tb_ring -Mdir "$build/obj" -o tb_ring "${sources[@]}" >"$build/build.log" 2>&1; then
  tail -40 "$build/build.log"
  echo "FAIL: build"
  exit 1
fi

# test, extra arguments
runs=(
  "basic +items=300"
  "basic +items=200 +ack_same_cycle=1"
  "basic +items=200 +latency_max=30"
  "pass +items=3000"
  "busy +items=150"
  "core_reset"
  "core_reset +ring_half_ps=2011 +ring_phase_ps=1371 +latency_max=0"
  "ring_reset"
  "ring_reset +ring_half_ps=2011 +ring_phase_ps=1371 +latency_max=0"
  "both_reset"
  "both_reset +ring_half_ps=1993 +ring_phase_ps=250 +latency_max=0"
  "core_reset +clk_half_ps=416"
  "both_reset +clk_half_ps=416"
  "random +items=20000"
  "random +items=20000 +ring_half_ps=2011 +ring_phase_ps=1371"
  "basic +items=200 +clk_half_ps=5000 +latency_max=2"
  "busy +items=150 +clk_half_ps=5000"
  "pass +items=2000 +clk_half_ps=3000"
  "ring_reset +clk_half_ps=5000 +ring_reset_ps=32000 +sweep_max_ns=200"
)

failures=0
total=0
for seed in $seeds; do
  for run in "${runs[@]}"; do
    set -- $run
    test="$1"
    shift
    name="${test}_$(echo "$*" | tr -c 'a-z0-9=\n' '_' | tr -s '_')s${seed}"
    log="$build/$name.log"
    total=$((total + 1))
    "$build/obj/tb_ring" +test="$test" "$@" +verilator+seed+"$seed" +verilator+rand+reset+2 >"$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "^RESULT PASS $test\$" "$log"; then
      echo "pass  $test $* seed $seed"
    else
      echo "FAIL  $test $* seed $seed (exit $status, $log)"
      grep -m 5 "ERROR\|RESULT" "$log"
      failures=$((failures + 1))
    fi
  done
done

echo "$((total - failures)) of $total runs passed"
[ $failures -eq 0 ]
