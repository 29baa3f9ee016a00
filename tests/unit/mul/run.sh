#!/usr/bin/env bash
# Unit test of the Montgomery multiplier at 1, 2 and 3 elements.
# MUL_RTL=DIR takes spdm_mont_mul.sv and spdm_mul_pe.sv from DIR instead of rtl/.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/mul
cases=$root/tests/cases/mul
out=$root/build/mul/unit
rtl=${MUL_RTL:-$root/rtl}
mkdir -p "$out"

python3 "$here/gen_vectors.py" --check

design=(
  "$root/rtl/spdm_pkg.sv"
  "$root/rtl/spdm_clock_gate.sv"
  "$root/sim/ICGx1_ASAP7_75t_L.sv"
  "$rtl/spdm_mul_pe.sv"
  "$rtl/spdm_mont_mul.sv"
)
bench=(
  "$root/sim/fakeregfile_64x64.sv"
  "$root/rtl/spdm_ram_1r1w_64x64.sv"
  "$here/tb_mont_mul.sv"
)

misses=0
for elements in 1 2 3; do
  # lint of the multiplier's own files; the package's unused constants are not counted here
  log=$out/lint_e$elements.log
  lint_status=0
  verilator --lint-only -Wall -GMUL_ELEMENTS="$elements" --top-module spdm_mont_mul "$here/lint.vlt" "${design[@]}" \
    > "$log" 2>&1 || lint_status=$?
  own=$(grep -v -E "^%Warning-UNUSEDPARAM: .*rtl/spdm_pkg\.sv|^%Error: Exiting due to|^ " "$log" || true)
  if [ -n "$own" ] || { [ "$lint_status" -ne 0 ] && ! grep -q "^%Warning-UNUSEDPARAM" "$log"; }; then
    echo "$own" | head -20
    echo "MISS lint warnings at $elements elements"
    misses=$((misses + 1))
  fi

  obj=$out/obj_e$elements
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -GMUL_ELEMENTS="$elements" \
      --top-module tb_mont_mul -Mdir "$obj" -o tb "${design[@]}" "${bench[@]}" > "$out/build_e$elements.log" 2>&1; then
    tail -20 "$out/build_e$elements.log"
    echo "MISS testbench build failed at $elements elements"
    misses=$((misses + 1))
    continue
  fi

  status=0
  "$obj/tb" +vectors="$cases/vectors.txt" +schedule="$cases/schedule.txt" > "$out/run_e$elements.log" 2>&1 || status=$?
  grep -E "^(MISS|CYCLES)" "$out/run_e$elements.log" | head -20 || true
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/run_e$elements.log" || true)
  if [ "$status" -ne 0 ] || [ -z "$summary" ] || [ "${summary#* passed, }" != "0 failed" ]; then
    tail -5 "$out/run_e$elements.log"
    echo "MISS $elements elements: exit status $status, ${summary:-no summary}"
    misses=$((misses + 1))
  else
    echo "elements $elements: $summary"
  fi
done

if [ "$misses" -ne 0 ]; then
  echo "mul unit test: $misses misses"
  exit 1
fi
echo "mul unit test: all cases pass at 1, 2 and 3 elements"
