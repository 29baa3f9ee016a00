#!/usr/bin/env bash
# Scan shift through every chain: run.sh [NETLIST], by default on build/flow/6_place.v
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/scan
simulate=$(realpath -ms "${SIMULATE_SCRIPT:-$root/tools/simulate.sh}")
seed=${SCAN_SEED:-1}
python=${PYTHON:-python3}

if [ $# -gt 1 ]; then
  echo "usage: run.sh [NETLIST]" >&2
  exit 2
fi
netlist=$(realpath -ms "${1:-$root/build/flow/6_place.v}")

mkdir -p "$out"

result() {
  if [ "$1" -eq 0 ]; then
    echo "pass  scan shift of $netlist"
    echo "1 passed, 0 failed"
  else
    echo "FAIL  scan shift of $netlist"
    echo "0 passed, 1 failed"
  fi
  exit "$1"
}

if [ ! -f "$simulate" ]; then
  echo "simulator script $simulate is missing"
  result 1
fi
if [ ! -f "$netlist" ]; then
  echo "netlist $netlist is missing"
  result 1
fi

# chain lengths and inversions from the netlist
package=$out/scan_chains_pkg.sv
rm -f "$package"
if ! "$python" "$here/chains.py" "$netlist" "$package"; then
  result 1
fi

if ! bash "$root/tests/xprop/cell_models.sh" "$out/cells" > "$out/cells.f"; then
  echo "cell models could not be written"
  result 1
fi
files=$out/scan.f
{
  cat "$out/cells.f"
  ls "$root"/sim/fake*.sv
  echo "$netlist"
  echo "$package"
  echo "$here/tb_scan.sv"
} > "$files"

# The run passes only with a clean exit and the bench's own closing line.
log=$out/scan.seed$seed.log
(cd "$out" && timeout 1800 bash "$simulate" --gates "$files" tb_scan "$seed") > "$log" 2>&1
status=$?
grep '^SCAN ' "$log"
if [ $status -eq 0 ] && grep -q '^SCAN PASS' "$log" && ! grep -q '^SCAN FAIL' "$log"; then
  result 0
fi
grep -q '^SCAN \(PASS\|FAIL\)' "$log" || tail -20 "$log"
echo "exit $status, log $log"
result 1
