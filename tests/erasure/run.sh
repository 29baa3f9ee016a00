#!/usr/bin/env bash
# Bench run +test=erasure with the register checks of the secret trace:
#   bash tests/erasure/run.sh [FILE_LIST] [BENCH_DIR]
# FILE_LIST and BENCH_DIR default to rtl/files.f and tb.
# SECRET_REGISTERS names the trace (build/secret_registers.txt).
# A bench that lists more runs with these checks in erasure_runs.txt has each of them run too.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
source tests/tally.sh

file_list=${1:-rtl/files.f}
bench=${2:-tb}
secrets=${SECRET_REGISTERS:-build/secret_registers.txt}

missing=0
for path in "$file_list" "$bench/bench.f" "$bench/spdm_tb_erasure.svh" "$secrets"; do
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

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+ERASURE_CHECKS \
  --top-module spdm_tb -I"$bench" -I"$out" -Mdir "$out/obj" "${sources[@]}" > "$out/build.log" 2>&1 || {
  tail -40 "$out/build.log"
  echo "bench build failed, see $out/build.log"
  exit 1
}

runs=(+test=erasure)
if [ -f "$bench/erasure_runs.txt" ]; then
  mapfile -t runs < <(grep -v '^ *$' "$bench/erasure_runs.txt")
fi

# The core clock runs at 832 ps, because the 1 ps grid would round the halves of 833 ps up to 834 ps.
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+test=//; s/ +/,/g')
  log=$out/$name.log
  # shellcheck disable=SC2086
  timeout 600 "$out/obj/Vspdm_tb" $run +period_ns=0.832 > "$log" 2>&1
  status=$?

  # one line per ending and register group; under a failed group, the registers that were not zero
  while read -r verdict rest; do
    group=${rest%%:*}
    record "$group" "$([ "$verdict" = pass ] && echo 0 || echo 1)"
    registers=$(echo "${rest#*:}" | tr ' ' '\n' | sed -n 's/=.*//p' | tr '\n' ' ')
    if [ "$verdict" = FAIL ] && [ "$group" != "$rest" ] && [ -n "$registers" ]; then
      echo "$registers" | fold -s -w 100 | sed 's/^/      /'
    fi
  done < <(grep -E '^ERASURE (pass|FAIL) ' "$log" | sed -E 's/^ERASURE //')
  grep '^FIGURE ' "$log"

  last=$(grep -v '^- ' "$log" | tail -1)
  bench_ok=1
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    bench_ok=0
  fi
  grep '^BENCH FAIL' "$log" | grep -v ', [0-9]* problems$' | head -20
  record "bench run $name ends with BENCH PASS ($log)" "$bench_ok"
done
finish
