#!/usr/bin/env bash
# The bench at other multiplier element counts: run.sh [RUN ...]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/elements
elements=(${ELEMENTS:-1 3})
jobs=${ELEMENTS_JOBS:-3}
watchdog=${ELEMENTS_WATCHDOG:-200000}
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload ladder modmul doe debug points scalars)
fi

source tests/tally.sh || exit 1
start=$(date +%s)

if ! command -v verilator > /dev/null; then
  record "verilator is not installed" 1
  finish
fi

# A copy of the RTL per count, with the count as spdm_top's default, since the bench may not
# override a parameter. The C++ is built without optimization: the runs then take about ten times
# longer, but the build a quarter of the time, which is the larger share here.
build() {
  local count=$1
  local folder=$out/elements$count
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  cp $(cat rtl/files.f) "$folder/rtl/" || return 1
  python3 - "$folder/rtl/spdm_top.sv" "$count" <<'PY' || return 1
import sys
path, count = sys.argv[1:]
old = "parameter int MUL_ELEMENTS = 2"
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: '{old}' is found {text.count(old)} times")
open(path, "w").write(text.replace(old, f"parameter int MUL_ELEMENTS = {count}"))
PY
  local sources=()
  while read -r line; do
    [ -n "$line" ] && sources+=("$folder/$line")
  done < rtl/files.f
  sources+=(sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv sim/fakeregfile_64x64.sv sim/ICGx1_ASAP7_75t_L.sv)
  while read -r line; do
    [ -n "$line" ] && sources+=("$line")
  done < tb/bench.f
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module spdm_tb -Itb -Mdir "$folder/obj" \
    "${sources[@]}" > "$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; return 1; }
}

for count in "${elements[@]}"; do
  begun=$(date +%s)
  build "$count"
  record "bench built at $count elements in $(( $(date +%s) - begun )) s" $?
done

# Each run with its plusargs from tb/plusargs.txt, every part where it has several, and the element
# count. A run passes only on a clean exit whose last line is BENCH PASS, with no BENCH FAIL.
play() {
  local count=$1
  local plusargs=$2
  local name log begun status last cycles
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$out/elements$count/${name//[^A-Za-z0-9_=,]/_}.log
  begun=$(date +%s)
  # shellcheck disable=SC2086
  timeout 900 "$out/elements$count/obj/Vspdm_tb" $plusargs +mul_elements="$count" +watchdog="$watchdog" \
    +period_ns=0.832 > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -1)
  cycles=$(sed -n 's/^run .* ends at cycle \([0-9]*\)$/\1/p' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "pass  $count elements, $name: ${cycles:-?} cycles, $(( $(date +%s) - begun )) s"
  else
    echo "FAIL  $count elements, $name: exit $status, ${cycles:-no} cycles, last line '$last', log $log"
  fi
}

plays=()
for count in "${elements[@]}"; do
  [ -x "$out/elements$count/obj/Vspdm_tb" ] || continue
  for run in "${runs[@]}"; do
    listed=0
    while read -r plusargs; do
      plays+=("$count|$plusargs")
      listed=$((listed + 1))
    done < <(grep -E "^\+test=$run( |$)" tb/plusargs.txt)
    [ $listed -gt 0 ] || plays+=("$count|+test=$run")
  done
done

# the runs side by side, then their lines in order
results=$out/results
rm -rf "$results"
mkdir -p "$results"
index=0
for entry in "${plays[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  play "${entry%%|*}" "${entry#*|}" > "$results/$(printf '%03d' $index)" &
  index=$((index + 1))
done
wait
shopt -s nullglob
for file in "$results"/*; do
  line=$(cat "$file")
  case $line in
    pass*) record "${line#pass  }" 0 ;;
    *) record "${line#FAIL  }" 1 ;;
  esac
done
for count in "${elements[@]}"; do
  [ -x "$out/elements$count/obj/Vspdm_tb" ] || record "$count elements: no runs, since the bench was not built" 1
done

echo "elements: ${elements[*]}, $(( $(date +%s) - start )) s"
finish
