#!/usr/bin/env bash
# Simulation in Poppy: simulate.sh [--gates] [--zero-start] [--random-start MODULE DRAW] FILES.f TOP SEED [+PLUSARG ...]
# --gates: a netlist on the kit's cell models, with their specify blocks off.
# --zero-start: every register, memory word and flop of the kit's models starts at 0.
# --random-start: every register and memory word of MODULE starts at a random two-state value
# drawn from DRAW, where the run is otherwise in four states.
set -euo pipefail

gate_options=()
start_options=()
zero_options=()
while [ $# -gt 0 ]; do
  case $1 in
    --gates)
      gate_options=(-nospecify)
      shift
      ;;
    --zero-start)
      # The kit's flop models keep the inverted state in their tables, so those start at 1.
      zero_options=(-initreg 1 --x-initial 0)
      shift
      ;;
    --random-start)
      if [ $# -lt 3 ]; then
        echo "simulate.sh: --random-start needs MODULE and DRAW" >&2
        exit 2
      fi
      start_options=(--two-state="random:$3" --two-state-module "$2")
      shift 3
      ;;
    *)
      break
      ;;
  esac
done
if [ $# -lt 3 ]; then
  echo "usage: simulate.sh [--gates] [--zero-start] [--random-start MODULE DRAW] FILES.f TOP SEED [+PLUSARG ...]" >&2
  exit 2
fi

files=$1
top=$2
seed=$3
shift 3
threads=${SIMULATION_THREADS:-2}
exec poppy sim -f "$files" --top "$top" --seed "$seed" --threads "$threads" --build-threads "$threads" \
  "${gate_options[@]}" "${zero_options[@]}" "${start_options[@]}" "$@"
