#!/usr/bin/env bash
# The 64-bit run search of check_dump.py on the planted dump of tests/cases/scan_dump_run
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
case_dir=$root/tests/cases/scan_dump_run
out=$root/build/scan_dump/planted_run
python=${PYTHON:-python3}

mkdir -p "$out"
source "$root/tests/tally.sh" || exit 1

"$python" "$case_dir/gen_case.py" --check
record "planted dump as gen_case.py writes it" $?

check() {
  "$python" "$here/check_dump.py" --key-erased "$case_dir/netlist.v" "$case_dir/registers.txt" "$case_dir/$1" \
    "$case_dir/secrets.txt" "$case_dir/reference_bits.txt" > "$out/$2" 2>&1
}

# The dump with the run must fail on that run alone: its failure and the places it lists are
# exactly those of expected.txt.
check bits.txt check_64.txt
status=$?
grep -E '^(FAIL |      )' "$out/check_64.txt" > "$out/found_64.txt"
echo "      check_dump.py on the 64-bit run, exit $status:"
sed 's/^/        /' "$out/found_64.txt"
if [ $status -eq 1 ] && cmp -s "$out/found_64.txt" "$case_dir/expected.txt"; then
  record "64-bit run found, and nothing else" 0
else
  echo "      expected:"
  sed 's/^/        /' "$case_dir/expected.txt"
  record "64-bit run found, and nothing else (log $out/check_64.txt)" 1
fi

# cut to 63 bits, the same dump passes
check bits_63.txt check_63.txt
status=$?
summary=$(tail -1 "$out/check_63.txt")
echo "      check_dump.py on the run cut to 63 bits, exit $status: $summary"
if [ $status -eq 0 ] && ! grep -q '^FAIL ' "$out/check_63.txt" && grep -q '^pass  secret: no 64-bit run' "$out/check_63.txt"
then
  record "63-bit run passes" 0
else
  grep '^FAIL ' "$out/check_63.txt"
  record "63-bit run passes (log $out/check_63.txt)" 1
fi
finish
