#!/usr/bin/env bash
# The bench's reset runs from random and from unknown start states: run.sh [SEED ...], by default RESET_RANDOM_SEEDS
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/reset_random
simulate=$(realpath -ms "${SIMULATE_SCRIPT:-$root/tools/simulate.sh}")

# RESET_RANDOM_FILE_LIST may name a broken copy of the RTL, to see the check fail on it
file_list=${RESET_RANDOM_FILE_LIST:-$root/rtl/files.f}
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  read -r -a seeds <<< "${RESET_RANDOM_SEEDS:-1 2 3 4 5 6 7 8}"
fi

# each reset alone in traffic, both at their minimum length from the start state and in each
# phase of a ring transfer, and each alone at its minimum at power-on with the other held longer.
runs=("+test=resets +part=1" "+test=resets +part=2" "+test=reset_min" "+test=reset_min +power_on=core"
  "+test=reset_min +power_on=ring")

mkdir -p "$out"
source "$root/tests/tally.sh" || exit 1

for needed in "$simulate" "$file_list" "$root/tb/bench.f"; do
  if [ ! -f "$needed" ]; then
    record "$needed is missing" 1
    finish
  fi
done

sources() {
  grep -v '^ *#' "$1" | grep -v '^ *$' | while read -r path; do
    case $path in
      /*) echo "$path" ;;
      *) echo "$2/$path" ;;
    esac
  done
}

# RTL, the project's models of the clock gate and the macros, and the bench
bench_files() {
  sources "$1" "$root"
  ls "$root"/sim/*.sv
  sources "$root/tb/bench.f" "$root"
  echo "-I$root/tb"
}

# A run passes only with a clean exit and the bench's own closing line; a failed assertion
# ends the simulation with a non-zero exit. START is random or unknown.
run_bench() {
  local list=$1
  local name=$2
  local seed=$3
  local start=$4
  shift 4
  local log=$out/$name.$start.seed$seed.log
  local start_options=()
  if [ "$start" = random ]; then
    start_options=(--random-start spdm_top "$seed")
  fi
  # The core clock runs at 832 ps, because the 1 ps grid would round the halves of 833 ps up to 834 ps.
  (cd "$root" && timeout 300 bash "$simulate" "${start_options[@]}" "$list" spdm_tb "$seed" \
    "$@" "+seed=$seed" +period_ns=0.832) > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && [ "$(grep -v '^ *$' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    return 0
  fi
  grep 'BENCH FAIL' "$log" | head -3 | cut -c1-160 | sed 's/^/      /'
  echo "      exit $status, log $log"
  return 1
}

rtl_files=$out/rtl.f
bench_files "$file_list" > "$rtl_files"
for start in random unknown; do
  for seed in "${seeds[@]}"; do
    for plusargs in "${runs[@]}"; do
      # shellcheck disable=SC2086
      name=$(echo $plusargs | sed 's/+//g; s/ /,/g')
      # shellcheck disable=SC2086
      run_bench "$rtl_files" "$name" "$seed" "$start" $plusargs
      record "$name, $start start $seed" $?
    done
  done
done

# The checks of spdm_top gated on the synchronized reset alone must fire at the first edges of
# some start, which shows that the starts are random. The seeds are fixed, so the count is too.
control=$out/control
mkdir -p "$control"
python3 - "$root/rtl/spdm_top.sv" "$control/spdm_top.sv" <<'PY'
import sys
source, target = sys.argv[1:]
text = open(source).read()
gate = "disable iff (!rst_n || !core_rst_n)"
if text.count(gate) == 0:
    sys.exit(f"{source}: no check gated on both resets")
open(target, "w").write(text.replace(gate, "disable iff (!core_rst_n)"))
PY
if [ $? -ne 0 ]; then
  record "control copy of spdm_top.sv" 1
  finish
fi
sed "s#^rtl/spdm_top.sv\$#$control/spdm_top.sv#" "$root/rtl/files.f" > "$control/files.f"
bench_files "$control/files.f" > "$control/bench.f"
fired=0
for seed in "${seeds[@]}"; do
  run_bench "$control/bench.f" control "$seed" random +test=reset_min > /dev/null || fired=$((fired + 1))
done
if [ $fired -gt 0 ]; then
  record "checks gated on the synchronized reset alone fail from $fired of ${#seeds[@]} starts" 0
else
  record "checks gated on the synchronized reset alone passed from every start: the starts are not random" 1
fi

# The same for the unknown starts: the bench's check of ring_out_valid gated on the core reset must
# fire in some start, because the ring reset outlasts the core reset in reset_min.
mkdir -p "$control/tb"
cp "$root"/tb/*.sv "$root"/tb/*.svh "$control/tb/"
python3 - "$root/tb/spdm_tb_port_checks.sv" "$control/tb/spdm_tb_port_checks.sv" <<'PY'
import sys
source, target = sys.argv[1:]
text = open(source).read()
gate = "known_ring_controls: assert property (@(posedge ring_clk) disable iff (!ring_running)"
if text.count(gate) != 1:
    sys.exit(f"{source}: no check of ring_out_valid gated on the ring reset")
open(target, "w").write(text.replace(gate, gate.replace("!ring_running", "!running")))
PY
if [ $? -ne 0 ]; then
  record "control copy of spdm_tb_port_checks.sv" 1
  finish
fi
sed "s#^$root/tb/#$control/tb/#; s#^-I$root/tb\$#-I$control/tb#" "$rtl_files" > "$control/bench_ring.f"
fired=0
for seed in "${seeds[@]}"; do
  if ! run_bench "$control/bench_ring.f" control_ring "$seed" unknown +test=reset_min > /dev/null \
    && grep -q 'known_ring_controls' "$out/control_ring.unknown.seed$seed.log"; then
    fired=$((fired + 1))
  fi
done
if [ $fired -gt 0 ]; then
  record "ring_out_valid checked from the core reset's end fails from $fired of ${#seeds[@]} unknown starts" 0
else
  record "ring_out_valid checked from the core reset's end passed from every unknown start: the starts are known" 1
fi

finish
