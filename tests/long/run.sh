#!/usr/bin/env bash
# Long end-to-end runs of the bench against the reference model's vectors,
# with no cycle limit: the full-length signed MEASUREMENTS and KEY_EXCHANGEs
# (millions of cycles each), every other scenario file whole, and every
# datapath vector. Closes with a count line.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
bash tb/run.sh --build
out=build/tb/long
mkdir -p "$out"

# the long scenarios first, since they take the longest
runs=()
for file in tests/cases/bench/long_*.txt; do
  runs+=("+test=play +file=$(basename "$file" .txt)")
done
# and the signed MEASUREMENTS with the vault's key taken from the first cycle after a core reset
runs+=("+test=play +file=long_signed_measurements +key_after_reset")
for file in tests/cases/bench/*.txt; do
  name=$(basename "$file" .txt)
  case "$name" in
    long_*|modmul_*|ladder_step|programs) ;;
    *) runs+=("+test=play +file=$name") ;;
  esac
done
runs+=("+test=datapath")

run_one() {
  local plusargs=$1
  local name log last
  name=$(echo "$plusargs" | sed 's/+test=play +file=//; s/+test=//; s/ +/,/g')
  log="$out/$name.log"
  # The core clock runs at 832 ps, because the 1 ps grid would round the halves of 833 ps up to 834 ps.
  # shellcheck disable=SC2086
  timeout 3600 build/tb/obj/Vspdm_tb $plusargs +watchdog=20000000 +response_cycles=8000000 +period_ns=0.832 > "$log" 2>&1 || true
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "pass $name"
  else
    echo "FAIL $name: $(grep -m1 'BENCH FAIL' "$log" | cut -c1-200)"
  fi
}
export -f run_one
export out

# three runs at a time
printf '%s\n' "${runs[@]}" | xargs -P 3 -I{} bash -c 'run_one "$@"' _ {} | sort > "$out/summary.txt"
cat "$out/summary.txt"
passed=$(grep -c '^pass ' "$out/summary.txt" || true)
failed=$(grep -c '^FAIL ' "$out/summary.txt" || true)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
