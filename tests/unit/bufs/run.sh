#!/usr/bin/env bash
# Unit tests of the DOE mailbox, the transcript store, the certificate store and the register slice.
# BUFS_RTL may point at another copy of rtl/ (used to show that a broken copy fails),
# and BUFS_OUT at another build folder.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${BUFS_RTL:-$root/rtl}
here=$root/tests/unit/bufs
cases=$root/tests/cases/bufs
out=${BUFS_OUT:-$root/build/bufs}
mkdir -p "$out"

passed=0
failed=0

record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1"
  fi
}

models="$root/sim/ICGx1_ASAP7_75t_L.sv $root/sim/fakeram_256x64.sv $root/sim/fakeregfile_128x64.sv"
wrappers="$rtl/spdm_clock_gate.sv $rtl/spdm_ram_sp_256x64.sv $rtl/spdm_ram_1r1w_128x64.sv $rtl/spdm_skid.sv"
mbox_files="$rtl/spdm_mbox_rx.sv $rtl/spdm_mbox_tx.sv $rtl/spdm_doe_mbox.sv"
transcript_files="$rtl/spdm_transcript_digest.sv $rtl/spdm_transcript.sv"
cert_files="$rtl/spdm_cert_store.sv"

# lint of each unit
for unit in spdm_doe_mbox spdm_transcript spdm_cert_store; do
  verilator --lint-only -Wall --top-module $unit $models $wrappers $mbox_files $transcript_files $cert_files \
    > "$out/lint_$unit.log" 2>&1
  record "lint $unit" $?
done

# testbench build and run; the run passes only on its own closing line
simulate() {
  local name=$1
  shift
  local dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  # registers start from random values, so a missing reset shows
  if ! verilator --binary --timing --timescale 1ns/1ps -j 2 --x-assign unique --x-initial unique \
      --top-module "tb_$name" \
      $models $wrappers $mbox_files $transcript_files $cert_files "$here/tb_$name.sv" \
      --Mdir "$dir/obj" > "$dir/build.log" 2>&1; then
    echo "build of tb_$name failed, see $dir/build.log"
    return 1
  fi
  (cd "$dir" && timeout 600 ./obj/Vtb_$name +verilator+rand+reset+2 +verilator+seed+7 "$@") > "$dir/run.log" 2>&1
  grep -E "^(PASS|FAIL|ERROR)" "$dir/run.log" | sed "s/^/  $name: /"
  grep -qE "^[0-9]+ passed, 0 failed$" "$dir/run.log"
}

simulate mbox
record "mailbox testbench" $?

# transcript: the operation list must match its generator, the link is checked by the model
python3 "$cases/gen_transcript.py" "$out/transcript_ops.txt" && cmp -s "$out/transcript_ops.txt" "$cases/transcript_ops.txt"
record "transcript operation list matches its generator" $?

simulate transcript +ops="$cases/transcript_ops.txt" +dump="$out/transcript/dump.txt"
status=$?
python3 "$here/check_transcript.py" "$cases/transcript_ops.txt" "$out/transcript/dump.txt"
check=$?
[ $status -eq 0 ] && [ $check -eq 0 ]
record "transcript testbench against the model" $?

simulate cert
record "certificate store testbench" $?

simulate skid
record "register slice testbench" $?

echo "bufs: $passed passed, $failed failed"
[ $failed -eq 0 ]
