#!/usr/bin/env bash
# Unit tests of the responder control and the response assembler.
# PROTO_RTL may point at another copy of rtl/ (used to show that a broken copy fails),
# and PROTO_OUT at another build folder.
# A scenario in known_misses.txt still runs and still fails the script; the
# file only gives the reason why it cannot pass yet.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${PROTO_RTL:-$root/rtl}
here=$root/tests/unit/proto
cases=$root/tests/cases/proto
out=${PROTO_OUT:-$root/build/proto/unit}
mkdir -p "$out"

passed=0
failed=0
missed=0
unexpected=0

is_known_miss() {
  grep -qE "^$1 " "$here/known_misses.txt"
}

record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $1"
    if is_known_miss "$1"; then
      echo "  $1 passes but is listed in known_misses.txt"
      unexpected=$((unexpected + 1))
    fi
  elif is_known_miss "$1"; then
    failed=$((failed + 1))
    missed=$((missed + 1))
    echo "FAIL $1 (listed miss: $(grep -E "^$1 " "$here/known_misses.txt" | cut -d' ' -f2-))"
  else
    failed=$((failed + 1))
    unexpected=$((unexpected + 1))
    echo "FAIL $1"
  fi
}

models="$root/sim/ICGx1_ASAP7_75t_L.sv $root/sim/fakeram_256x64.sv $root/sim/fakeregfile_128x64.sv"
wrappers="$rtl/spdm_pkg.sv $rtl/spdm_clock_gate.sv $rtl/spdm_ram_sp_256x64.sv $rtl/spdm_ram_1r1w_128x64.sv $rtl/spdm_skid.sv"
neighbours="$rtl/spdm_mbox_rx.sv $rtl/spdm_mbox_tx.sv $rtl/spdm_doe_mbox.sv $rtl/spdm_transcript_digest.sv $rtl/spdm_transcript.sv $rtl/spdm_cert_store.sv"
ctrl_files="$rtl/spdm_ctrl_range.sv $rtl/spdm_ctrl_keyin.sv $rtl/spdm_ctrl.sv"
asm_files="$rtl/spdm_asm_pack.sv $rtl/spdm_asm_decode.sv $rtl/spdm_rsp_asm.sv"

for file in $models $wrappers $neighbours $ctrl_files $asm_files; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# lint of both units; the package's unused constants belong to other units
lint() {
  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "$1" $wrappers $ctrl_files $asm_files > "$out/lint_$1.log" 2>&1
}
lint spdm_ctrl
record "lint_spdm_ctrl" $?
lint spdm_rsp_asm
record "lint_spdm_rsp_asm" $?

# vectors must match their generator
python3 "$cases/gen_cases.py" --check > "$out/vectors.log" 2>&1
record "vectors_current" $?

# one build, one run per scenario; registers start from random values
build=$out/obj
rm -rf "$build"
if ! verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal --x-assign unique --x-initial unique \
    --top-module proto_tb $models $wrappers $neighbours $ctrl_files $asm_files "$here/proto_tb.sv" \
    --Mdir "$build" > "$out/build.log" 2>&1; then
  echo "build failed, see $out/build.log"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

for path in "$cases"/*.txt; do
  name=$(basename "$path" .txt)
  (cd "$root" && timeout 900 "$build/Vproto_tb" +verilator+rand+reset+2 +verilator+seed+5 \
      +scenario="$name" +cases="$cases") > "$out/$name.log" 2>&1
  grep -E "^(FAIL|RESULT)" "$out/$name.log" | head -20 | sed "s/^/  /"
  grep -qE "^PASSED $name$" "$out/$name.log"
  record "$name" $?
done

if [ "$missed" -ne 0 ]; then
  echo "$missed listed misses, see tests/unit/proto/known_misses.txt"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$unexpected" -eq 0 ]
