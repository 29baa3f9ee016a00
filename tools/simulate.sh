#!/usr/bin/env bash
# Four-state simulation in Poppy: simulate.sh [--gates] FILES.f TOP SEED
# --gates: a netlist on the kit's cell models, with their specify blocks off.
set -euo pipefail

gate_options=()
if [ "${1:-}" = "--gates" ]; then
  gate_options=(-nospecify)
  shift
fi
if [ $# -ne 3 ]; then
  echo "usage: simulate.sh [--gates] FILES.f TOP SEED" >&2
  exit 2
fi

threads=${SIMULATION_THREADS:-2}
exec poppy sim -f "$1" --top "$2" --seed "$3" --threads "$threads" --build-threads "$threads" "${gate_options[@]}"
