#!/usr/bin/env bash
# Unit test of the point-multiply datapath (u_pmul) against the microprogram listing.
# PMUL_MUL=FILE runs it on another multiplier model with the same ports; without it the
# multiplier of rtl/ is used, and the test fails when that is missing. PMUL_ELEMENTS sets
# MUL_ELEMENTS (2 by default), and the cycle budgets scale with it.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/pmul
elements=${PMUL_ELEMENTS:-2}
out=$root/build/pmul/unit/elements$elements
mkdir -p "$out"
cd "$here"

python3 check_rom.py
python3 "$root/tests/cases/pmul/gen_vectors.py" --check

if [ -n "${PMUL_MUL:-}" ]; then
  multiplier=("$PMUL_MUL")
  label="model $PMUL_MUL"
elif [ -f "$root/rtl/spdm_mont_mul.sv" ]; then
  multiplier=("$root/rtl/spdm_mont_mul.sv")
  if [ -f "$root/rtl/spdm_mul_pe.sv" ]; then
    multiplier+=("$root/rtl/spdm_mul_pe.sv")
  fi
  label="rtl/spdm_mont_mul.sv"
else
  echo "MISS no multiplier: rtl/spdm_mont_mul.sv is missing and PMUL_MUL is not set"
  exit 1
fi
echo "multiplier: $label"

sources=(
  "$root/rtl/spdm_pkg.sv"
  "$root/rtl/spdm_clock_gate.sv"
  "$root/rtl/spdm_ram_1r1w_64x64.sv"
  "$root/sim/fakeregfile_64x64.sv"
  "$root/sim/ICGx1_ASAP7_75t_L.sv"
  "$root/rtl/spdm_pmul_const.sv"
  "$root/rtl/spdm_mod_addsub.sv"
  "$root/rtl/spdm_ladder_seq.sv"
  "$root/rtl/spdm_pmul.sv"
  "${multiplier[@]}"
)

# lint of the unit's own files; warnings in other files are listed but not counted here
verilator --lint-only -Wall --top-module spdm_pmul "$here/lint.vlt" "${sources[@]}" > "$out/lint.log" 2>&1 || true
own='rtl/(spdm_pmul|spdm_pmul_const|spdm_mod_addsub|spdm_ladder_seq)\.sv'
if grep -E "^%(Warning|Error)" "$out/lint.log" | grep -Eq "$own"; then
  grep -E "^%(Warning|Error)" "$out/lint.log" | grep -E "$own"
  echo "MISS lint warnings in the unit's files"
  exit 1
fi
if ! grep -q "^%" "$out/lint.log" && [ -s "$out/lint.log" ]; then
  cat "$out/lint.log"
  echo "MISS unexpected lint output"
  exit 1
fi
echo "lint: no warning in the unit's files ($(grep -c '^%Warning' "$out/lint.log" || true) elsewhere)"

verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_pmul -GELEMENTS="$elements" -Mdir "$out/obj" -o tb_pmul \
  "${sources[@]}" "$here/tb_pmul.sv" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "MISS testbench build failed"; exit 1; }

vectors=$root/tests/cases/pmul/vectors.hex
cases=$((16#$(awk '!/^\/\//{print; exit}' "$vectors")))
status=0
"$out/obj/tb_pmul" +vectors="$vectors" > "$out/run.log" 2>&1 || status=$?
grep -E "^(CASE|MISS)" "$out/run.log" || true
python3 summarize.py "$out/run.log" "$cases" "$elements" || exit 1
if [ "$status" -ne 0 ]; then
  echo "MISS testbench exited with $status"
  exit 1
fi
