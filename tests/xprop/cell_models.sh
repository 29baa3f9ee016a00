#!/usr/bin/env bash
# LVT and SLVT copies of the kit's cell models: cell_models.sh OUT_DIR > FILE_LIST
set -euo pipefail

out=$1
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# The kit ships its models as RVT only; the LVT and SLVT cells have the same function.
# dff.v is left out, because its flops replace the kit's own for two-state tools.
models=("$kit"/asap7sc7p5t_*.v "$kit/empty.v")
if [ ! -f "$kit/empty.v" ] || [ ${#models[@]} -lt 6 ]; then
  echo "cell_models: the kit's cell models are missing in $kit" >&2
  exit 1
fi
# Flop and latch outputs get 20 ps. Without timing, a clock that passes through a clock gate
# or a tree of buffers arrives a few steps of zero time after the flops that drive its data,
# so the data would otherwise change before it is sampled.
for flavour in L SL; do
  for model in "${models[@]}"; do
    copy="$out/$(basename "$model" .v)_$flavour.v"
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\([[:space:]]*\)buf (\(QN\?\), /\1buf #(0.02) (\2, /' "$model" > "$copy"
    echo "$copy"
  done
done
