#!/usr/bin/env bash
# Formal proofs of units, each with a broken variant that must fail: run.sh [NAME ...]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/formal
names=("$@")
if [ ${#names[@]} -eq 0 ]; then
  names=(addsub_write mbox_hold decode_reads keyin_words cert_select addsub_ports addsub_pairing addsub_operands
         addsub_operands_datapath)
fi

source "$root/tests/tally.sh" || exit 1

if ! command -v sby > /dev/null; then
  record "sby is not installed" 1
  finish
fi

# Broken copies of the RTL for the variants that must fail: break_copy FILE OLD NEW [FOLDER], where
# FOLDER keeps a second copy of one file apart. A pattern that no longer matches fails the run
# rather than testing an unbroken copy.
mkdir -p "$out/broken"
break_copy() {
  mkdir -p "$out/broken/${4:-.}"
  python3 - "$root/rtl/$1" "$out/broken/${4:-.}/$1" "$2" "$3" <<'PY'
import sys
source, target, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"{source}: the text to break is found {text.count(old)} times")
open(target, "w").write(text.replace(old, new))
PY
}

# out_valid without its reset
break_copy spdm_mod_addsub.sv $'    if (!rst_n) begin\n      out_valid <= 1\'b0;\n    end else if (produce) begin' \
  '    if (produce) begin'
record "broken copy of spdm_mod_addsub.sv" $?

# a signed GET_MEASUREMENTS of any length
break_copy spdm_asm_decode.sv "            early_invalid <= req_bytes != (rx_rd_data[40] ? 11'd40 : 11'd4);" \
  "            early_invalid <= !rx_rd_data[40] && req_bytes != 11'd4;"
record "broken copy of spdm_asm_decode.sv" $?

# certificate store writes taken after the lock
break_copy spdm_ctrl.sv "      refuse = ~reg_write | locked;" "      refuse = ~reg_write;"
record "broken copy of spdm_ctrl.sv" $?

# b word 3 read at count 3, beside word 4, and a constant subtracted in the ladder step
break_copy spdm_mont_mul.sv "        3: return 1;" "        3: return 3;"
record "broken copy of spdm_mont_mul.sv" $?
break_copy spdm_ladder_seq.sv "8'd161: rom_word = mul(S7, S1, S3, MOD_P);" "8'd161: rom_word = sub(S7, S1, ZERO, MOD_P);"
record "broken copy of spdm_ladder_seq.sv" $?

# an a word read again while its b word waits, and an a word still held after its addition
break_copy spdm_mod_addsub.sv "    a_need = (state == READ) & (fetch_index <= 3'd5) & ~a_issued;" \
  "    a_need = (state == READ) & (fetch_index <= 3'd5);" reread
record "broken copy of spdm_mod_addsub.sv, a word read again" $?
break_copy spdm_mod_addsub.sv "      a_valid <= a_capture | a_valid & ~add_step;" "      a_valid <= a_capture | a_valid;" kept
record "broken copy of spdm_mod_addsub.sv, a word kept" $?

# The tasks are those of each proof's [tasks] section. Each proof task must end PASS and each
# task whose name starts with broken must end FAIL. An error, a time-out or an undecided engine
# fails the check.
for name in "${names[@]}"; do
  tasks=$(sed -n '/^\[tasks\]/,/^\[/{/^\[/d;/^ *$/d;/^ *#/d;s/^ *\([^ ]*\).*/\1/p}' "$here/$name/$name.sby")
  if [ -z "$tasks" ]; then
    record "$name: no tasks in $name.sby" 1
    continue
  fi
  for task in $tasks; do
    want=PASS
    case $task in broken*) want=FAIL ;; esac
    log=$out/${name}_$task.log
    rm -rf "$out/${name}_$task"
    (cd "$here/$name" && timeout 1200 sby -f "$name.sby" "$task" -d "$out/${name}_$task") > "$log" 2>&1
    status=$?
    done_line=$(grep -o 'DONE ([A-Z]*' "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$done_line" = "DONE ($want" ]; then
      record "$name $task: $want" 0
    else
      record "$name $task: ${done_line:-no result}, exit $status, log $log" 1
    fi
  done
done

finish
