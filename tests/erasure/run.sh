#!/usr/bin/env bash
# The bench's erasure runs, every part that BENCH_DIR/plusargs.txt lists and every run of
# BENCH_DIR/erasure_runs.txt, with the register checks of the secret trace:
#   bash tests/erasure/run.sh [FILE_LIST] [BENCH_DIR]
# FILE_LIST and BENCH_DIR default to rtl/files.f and tb.
# SECRET_REGISTERS names the trace (build/secret_registers.txt).
# ERASURE_ONLY=PLUSARGS runs that one line of BENCH_DIR/erasure_runs.txt alone.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
source tests/tally.sh

file_list=${1:-rtl/files.f}
bench=${2:-tb}
secrets=${SECRET_REGISTERS:-build/secret_registers.txt}

missing=0
for path in "$file_list" "$bench/bench.f" "$bench/plusargs.txt" "$bench/spdm_tb_erasure.svh" "$secrets"; do
  if [ ! -f "$path" ]; then
    echo "missing $path"
    missing=1
  fi
done
if [ ! -f "$secrets" ]; then
  echo "the trace comes from: python3 scripts/secret_registers.py $file_list $secrets"
fi
if [ "$missing" -ne 0 ]; then
  exit 1
fi

# a build folder for each file list, so that builds of other sources stay apart
out=build/erasure/$(echo "$file_list" | sed 's#[/.]#_#g')
mkdir -p "$out"

python3 tests/erasure/checks.py "$secrets" "$out/erasure_checks.svh" || exit 1

# RTL, the macro and cell models, then the bench
sources=()
while read -r line; do
  [ -z "$line" ] && continue
  if [ ! -f "$line" ]; then
    echo "missing $line, listed in $file_list"
    exit 1
  fi
  sources+=("$line")
done < "$file_list"
sources+=(sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv sim/fakeregfile_64x64.sv sim/ICGx1_ASAP7_75t_L.sv)
while read -r line; do
  [ -n "$line" ] && sources+=("$bench/${line#tb/}")
done < "$bench/bench.f"

# The C++ is built without optimization. The bench's main process becomes one function of about
# 70,000 lines, which the optimizing compiler took most of an hour to build, and the runs are short.
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+ERASURE_CHECKS \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module spdm_tb -I"$bench" -I"$out" -Mdir "$out/obj" "${sources[@]}" > "$out/build.log" 2>&1 || {
  tail -40 "$out/build.log"
  echo "bench build failed, see $out/build.log"
  exit 1
}

# One run with the register checks: a line per ending and register group, and under a failed group
# the registers that were not zero. bench_ok is 0 when the run ends with BENCH PASS.
run_checked() {
  local plusargs=$1 name status verdict rest group registers last_line
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_=,]/_/g')
  log=$out/$name.log

  # The core clock runs at 832 ps, because the 1 ps grid would round the halves of 833 ps up to 834 ps.
  # shellcheck disable=SC2086
  timeout 600 "$out/obj/Vspdm_tb" $plusargs +period_ns=0.832 > "$log" 2>&1 < /dev/null
  status=$?

  while read -r verdict rest; do
    group=${rest%%:*}
    record "$group" "$([ "$verdict" = pass ] && echo 0 || echo 1)"
    registers=$(echo "${rest#*:}" | tr ' ' '\n' | sed -n 's/=.*//p' | tr '\n' ' ')
    if [ "$verdict" = FAIL ] && [ "$group" != "$rest" ] && [ -n "$registers" ]; then
      echo "$registers" | fold -s -w 100 | sed 's/^/      /'
    fi
  done < <(grep -E '^ERASURE (pass|FAIL) ' "$log" | sed -E 's/^ERASURE //')
  grep '^FIGURE ' "$log"

  last_line=$(grep -v '^- ' "$log" | tail -1)
  bench_ok=1
  if [ "$status" -eq 0 ] && [ "$last_line" = "BENCH PASS" ]; then
    bench_ok=0
  fi
  grep '^BENCH FAIL' "$log" | grep -v ', [0-9]* problems$' | head -20
}

# a run of erasure_runs.txt, which must end with BENCH PASS
run_listed() {
  run_checked "$1"
  record "bench run $1 ends with BENCH PASS ($log)" "$bench_ok"
}

# ERASURE_ONLY names one run of erasure_runs.txt to run alone, as the planted faults do.
if [ -n "${ERASURE_ONLY:-}" ]; then
  if grep -qxF -- "$ERASURE_ONLY" "$bench/erasure_runs.txt" 2>/dev/null; then
    run_listed "$ERASURE_ONLY"
  else
    record "$ERASURE_ONLY is not a run of $bench/erasure_runs.txt" 1
  fi
  finish
fi

runs=()
while read -r line; do
  case "$line " in
    "+test=erasure "*) runs+=("$line") ;;
  esac
done < "$bench/plusargs.txt"
if [ ${#runs[@]} -eq 0 ]; then
  record "$bench/plusargs.txt lists no erasure run" 1
  finish
fi

# Each part of the erasure run names the parts that it ran and how many there are. Every part must
# run exactly once over the list.
declare -A part_log part_status
parts=0
for plusargs in "${runs[@]}"; do
  run_checked "$plusargs"
  span=$(sed -nE 's/^ERASURE parts ([0-9]+) to ([0-9]+) of ([0-9]+)$/\1 \2 \3/p' "$log" | head -1)
  if [ -z "$span" ]; then
    record "$plusargs names no part of the erasure run ($log)" 1
    continue
  fi
  read -r first final count <<< "$span"
  if [ "$parts" -ne 0 ] && [ "$count" -ne "$parts" ]; then
    record "$plusargs counts $count parts, an earlier run $parts ($log)" 1
  fi
  parts=$count
  for ((part = first; part <= final; part++)); do
    if [ -n "${part_log[$part]:-}" ]; then
      record "part $part runs twice, in ${part_log[$part]} and $log" 1
    fi
    part_log[$part]=$log
    part_status[$part]=$bench_ok
  done
done

if [ "$parts" -eq 0 ]; then
  record "no erasure run named its parts" 1
fi
for ((part = 1; part <= parts; part++)); do
  if [ -z "${part_log[$part]:-}" ]; then
    record "part $part of $parts is not in $bench/plusargs.txt" 1
  else
    record "part $part of $parts ends with BENCH PASS (${part_log[$part]})" "${part_status[$part]}"
  fi
done
# the bench's other runs with these checks
if [ -f "$bench/erasure_runs.txt" ]; then
  while read -r plusargs; do
    [ -n "$plusargs" ] || continue
    run_listed "$plusargs"
  done < "$bench/erasure_runs.txt"
fi
finish
