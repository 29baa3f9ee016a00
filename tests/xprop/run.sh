#!/usr/bin/env bash
# Four-state reset check of spdm_top: run.sh [--rtl-only] [NETLIST ...], by default on build/synth/spdm_top.v
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/xprop
simulate=$(realpath -ms "${SIMULATE_SCRIPT:-$root/tools/simulate.sh}")

# XPROP_FILE_LIST may name a broken copy of the RTL, to see the check fail on it
file_list=${XPROP_FILE_LIST:-$root/rtl/files.f}
seeds=${XPROP_SEEDS:-1 2 3}

rtl_only=0
netlists=()
for argument in "$@"; do
  case $argument in
    --rtl-only) rtl_only=1 ;;
    -*) echo "usage: run.sh [--rtl-only] [NETLIST ...]" >&2; exit 2 ;;
    *) netlists+=("$(realpath -ms "$argument")") ;;
  esac
done
if [ $rtl_only -eq 0 ] && [ ${#netlists[@]} -eq 0 ]; then
  netlists=("$root/build/synth/spdm_top.v")
fi

mkdir -p "$out"
source "$root/tests/tally.sh" || exit 1

if [ ! -f "$simulate" ]; then
  record "simulator script $simulate is missing" 1
  finish
fi

# A run passes only with a clean exit and the bench's own closing line.
run_bench() {
  local name=$1
  local list=$2
  local seed=$3
  shift 3
  local log=$out/$name.seed$seed.log
  (cd "$out" && timeout 900 bash "$simulate" "$@" "$list" tb_xprop "$seed") > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q '^XPROP PASS$' "$log" && ! grep -q '^XPROP FAIL' "$log"; then
    grep '^XPROP \(checked\|traffic\)' "$log" | sed 's/^/      /'
    return 0
  fi
  grep '^XPROP \(unknown output\|FAIL\)' "$log" | sed 's/^/      /'
  grep -q '^XPROP \(PASS\|FAIL\)' "$log" || tail -20 "$log" | sed 's/^/      /'
  echo "      exit $status, log $log"
  return 1
}

sources() {
  grep -v '^ *#' "$1" | grep -v '^ *$' | while read -r path; do
    case $path in
      /*) echo "$path" ;;
      *) echo "$root/$path" ;;
    esac
  done
}

# RTL, with the project's models of the clock gate cell and the macros
if [ ! -f "$file_list" ]; then
  record "RTL file list $file_list is missing" 1
  finish
fi
rtl_files=$out/rtl.f
{
  sources "$file_list"
  ls "$root"/sim/*.sv
  echo "$here/tb_xprop.sv"
} > "$rtl_files"
for seed in $seeds; do
  run_bench rtl "$rtl_files" "$seed"
  record "RTL, seed $seed" $?
done

# Netlists run on the kit's cell models without timing, with the project's macro models.
if [ ${#netlists[@]} -gt 0 ]; then
  if ! bash "$here/cell_models.sh" "$out/cells" > "$out/cells.f"; then
    record "cell models" 1
    finish
  fi
fi
for netlist in "${netlists[@]}"; do
  name=$(basename "$(dirname "$netlist")")_$(basename "$netlist" .v)
  if [ ! -f "$netlist" ]; then
    record "netlist $netlist is missing" 1
    continue
  fi
  gate_files=$out/$name.f
  {
    cat "$out/cells.f"
    ls "$root"/sim/fake*.sv
    echo "$netlist"
    echo "$here/tb_xprop.sv"
  } > "$gate_files"
  for seed in $seeds; do
    run_bench "$name" "$gate_files" "$seed" --gates
    record "netlist $netlist, seed $seed" $?
  done
done

finish
