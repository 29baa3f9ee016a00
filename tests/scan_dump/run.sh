#!/usr/bin/env bash
# Scan dump after a request: run.sh [NETLIST] [FILE_LIST] [BENCH_DIR], by default on the final layout
# SCAN_DUMP_VAULT=1 runs the requests at full length with the vault's key instead of from the
# debug state, which takes minutes rather than seconds.
# SCAN_DUMP_AFTER=reset or debug_enter ends the requests with a core reset of the minimum length
# or with DEBUG_ENTER before the unload, and then requires the key register and the key slice
# to read zero, as from release 2.1 on. The bench of BENCH_DIR is copied and bench.patch applied.
# SCAN_DUMP_FM_WDATA_ERASED=1 requires fm_wdata to read zero as well, as from release 4.1 on.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
simulate=$(realpath -ms "${SIMULATE_SCRIPT:-$root/tools/simulate.sh}")
python=${PYTHON:-python3}
seed=${SCAN_DUMP_SEED:-1}
out=$root/build/scan_dump/debug
# The core clock runs at 832 ps, because the 1 ps grid would round the halves of 833 ps up to 834 ps.
mode=(+period_ns=0.832 +watchdog=400000)
if [ "${SCAN_DUMP_VAULT:-0}" = 1 ]; then
  out=$root/build/scan_dump/vault
  mode=(+period_ns=0.832 +scan_dump_vault +watchdog=20000000 +response_cycles=8000000)
fi
after=${SCAN_DUMP_AFTER:-}
check_options=()
case $after in
  "") ;;
  reset | debug_enter)
    out=${out}_$after
    mode+=(+scan_dump_after=$after)
    check_options=(--key-erased)
    if [ "${SCAN_DUMP_FM_WDATA_ERASED:-0}" = 1 ]; then
      check_options+=(--fm-wdata-erased)
    fi
    ;;
  *)
    echo "run.sh: SCAN_DUMP_AFTER=$after, expected reset or debug_enter" >&2
    exit 2
    ;;
esac

if [ $# -gt 3 ]; then
  echo "usage: run.sh [NETLIST] [FILE_LIST] [BENCH_DIR]" >&2
  exit 2
fi
netlist=$(realpath -ms "${1:-$root/build/flow/final.v}")
file_list=$(realpath -ms "${2:-$root/rtl/files.f}")
bench=$(realpath -ms "${3:-$root/tb}")

mkdir -p "$out"
source "$root/tests/tally.sh" || exit 1

if [ -n "$after" ]; then
  rm -rf "$out/tb"
  mkdir -p "$out/tb"
  cp -r "$bench"/. "$out/tb/"
  bench=$out/tb
  if ! patch -p1 -F0 -N --batch --no-backup-if-mismatch -d "$out" < "$here/bench.patch" > "$out/bench_patch.log" 2>&1
  then
    cat "$out/bench_patch.log"
    record "bench.patch on the bench of ${3:-$root/tb}" 1
    finish
  fi
fi

for input in "$simulate" "$netlist" "$file_list" "$bench/bench.f"; do
  if [ ! -f "$input" ]; then
    record "$input is missing" 1
    finish
  fi
done

# Registers that a secret can reach: the trace that make has written (SECRET_REGISTERS), or else
# one traced here from the RTL of the file list.
if [ -n "${SECRET_REGISTERS:-}" ]; then
  registers=$(realpath -ms "$SECRET_REGISTERS")
  if [ ! -s "$registers" ]; then
    record "register list $registers is missing or empty" 1
    finish
  fi
else
  registers=$out/secret_registers.txt
  rm -f "$registers"
  (cd "$root" && "$python" scripts/secret_registers.py "$file_list" "$registers") > "$out/secret_registers.log" 2>&1
  if [ ! -s "$registers" ]; then
    tail -5 "$out/secret_registers.log"
    record "register list from $file_list" 1
    finish
  fi
fi

# Every chain is shifted out whole, then 64 shifts more, whose bits must be those shifted in.
if ! "$python" "$root/tests/scan/chains.py" "$netlist" "$out/scan_chains_pkg.sv" > "$out/chains.txt"; then
  cat "$out/chains.txt"
  record "scan chains of $netlist" 1
  finish
fi
longest=$(sed -n 's/^chain [0-9]*: \([0-9]*\) flops.*/\1/p' "$out/chains.txt" | sort -n | tail -1)
if [ -z "$longest" ]; then
  record "chain lengths of $netlist" 1
  finish
fi
shifts=$((longest + 64))

if ! bash "$root/tests/xprop/cell_models.sh" "$out/cells" > "$out/cells.f"; then
  record "cell models" 1
  finish
fi
files=$out/scan_dump.f
{
  cat "$out/cells.f"
  ls "$root"/sim/fake*.sv
  echo "$netlist"
  echo "+incdir+$bench"
  grep -v '^ *$' "$bench/bench.f" | while read -r path; do
    echo "$bench/$(basename "$path")"
  done
} > "$files"

# The bench reads its scenarios from tests/cases/bench below the folder it runs in.
mkdir -p "$out/tests/cases"
ln -sfn "$root/tests/cases/bench" "$out/tests/cases/bench"

# Registers start at zero, so that a bit the run never wrote reads 0 rather than unknown, and
# only what the run left behind shows in the dump. The reference dump follows the erasure after
# power-on, before anything has entered the block.
reference=$out/reference_bits.txt
log=$out/scan_dump_reference.log
rm -f "$reference"
(cd "$out" && timeout 600 bash "$simulate" --gates --zero-start "$files" spdm_tb "$seed" +test=scan_dump \
  +scan_dump_reference +period_ns=0.832 +scan_shifts=$shifts) > "$log" 2>&1
status=$?
sed -n 's/^SCAN_DUMP bits //p' "$log" > "$reference"
last=$(grep -v '^- ' "$log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
  grep 'BENCH FAIL' "$log" | head -5
  record "reference dump on $netlist (exit $status), log $log" 1
  finish
fi
record "reference dump after the power-on erasure" 0

bits=$out/bits.txt
secrets=$out/secrets.txt
log=$out/scan_dump.seed$seed.log
rm -f "$bits" "$secrets"
start=$(date +%s)
(cd "$out" && timeout 3600 bash "$simulate" --gates --zero-start "$files" spdm_tb "$seed" +test=scan_dump \
  "${mode[@]}" +scan_shifts=$shifts) > "$log" 2>&1
status=$?
# the run prints the bits and its secrets, since a bench that writes files is not signed off
sed -n 's/^SCAN_DUMP bits //p' "$log" > "$bits"
sed -n 's/^SCAN_DUMP secret //p' "$log" > "$secrets"
echo "      simulation took $(( $(date +%s) - start )) s, log $log"
last=$(grep -v '^- ' "$log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
  grep 'BENCH FAIL' "$log" | head -5
  grep -q 'BENCH \(PASS\|FAIL\)' "$log" || tail -20 "$log"
  record "bench run scan_dump on $netlist (exit $status)" 1
  finish
fi
if [ -n "$after" ] && ! grep -q "^SCAN_DUMP after $after\$" "$log"; then
  record "bench run scan_dump on $netlist: no $after before the unload" 1
  finish
fi
record "bench run scan_dump on $netlist${after:+ after $after}, $shifts shifts" 0

"$python" "$here/check_dump.py" "${check_options[@]}" "$netlist" "$registers" "$bits" "$secrets" "$reference" > "$out/check.txt" 2>&1
status=$?
grep -v '^[0-9]* passed, [0-9]* failed$' "$out/check.txt"
passed=$((passed + $(grep -c '^pass ' "$out/check.txt")))
failed=$((failed + $(grep -c '^FAIL ' "$out/check.txt")))
if [ $status -ne 0 ] && ! grep -q '^FAIL ' "$out/check.txt"; then
  record "check_dump.py ended with exit $status" 1
fi
finish
