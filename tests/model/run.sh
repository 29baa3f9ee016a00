#!/usr/bin/env bash
# Checks of the reference model; exits non-zero on any failure.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
scratch=${MODEL_SCRATCH:-$root/build/model/check}
python=${PYTHON:-python3}
export PYTHONDONTWRITEBYTECODE=1

# published values must fail when one digit is wrong
rm -rf "$scratch"
mkdir -p "$scratch/fixtures"
cp "$root"/tests/fixtures/*.txt "$scratch/fixtures/"
sed -i 's/^sample\.s = 99ef/sample.s = 99ee/' "$scratch/fixtures/rfc6979_p384.txt"
sed -i 's/^girx = 1118/girx = 1119/' "$scratch/fixtures/rfc5903_p384.txt"
sed -i 's/^b = b331/b = b332/' "$scratch/fixtures/p384_curve.txt"
if MODEL_FIXTURES="$scratch/fixtures" "$python" "$here/runner.py" test_published test_arithmetic \
    > "$scratch/bad_input.log" 2>&1; then
  echo "FAIL: the checks passed with corrupted published values ($scratch/bad_input.log)"
  exit 1
fi
misses=$(grep -c '^FAIL: ' "$scratch/bad_input.log" || true)
if [ "$misses" -lt 3 ]; then
  echo "FAIL: only $misses checks caught the corrupted published values"
  exit 1
fi
echo "corrupted published values: $misses checks failed, as they must"

cd "$root"
"$python" "$here/runner.py"
