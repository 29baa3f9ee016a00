#!/usr/bin/env bash
# Proves the flow's last netlist equal to the RTL with eqcheck: equivalence.sh NETLIST STAGES_DIR
set -euo pipefail

netlist=$1
stages=$2
top=spdm_top
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# eqcheck refuses paths through links and inputs in its working folder
mkdir -p build/equivalence
work=$(realpath build/equivalence)
rm -rf "$work/in"
mkdir -p "$work/in"

libs=()
for flavour in LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib")
done
for macro in fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64; do
  libs+=("$lib_dir/$macro.lib")
done

# reference: the RTL without the scan outputs, which only the layout drives
sources=$(grep -v '^ *#' "${FILE_LIST:-rtl/files.f}" | grep -v '^ *$')
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top $top "${lib_args[@]}" --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" $sources

# candidate: the netlist with the scan outputs made inner wires
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = body.replace("output [7:0] scan_out;", "wire [7:0] scan_out;", 1)
open(sys.argv[2], "w").write(head + ");" + body)
PY
cp -r "$stages" "$work/in/stages"

# An x of the RTL (a case with no default, say) may take any value only where the findings name one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
  echo "equivalence: the RTL has x values, so golden_x is dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"
fi

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: 8
budget_wall_s: 1800
YAML

cd "$work"
eqcheck --config job.yaml
