#!/usr/bin/env bash
set -euo pipefail

# A netlist runs from X with the kit's cell models, their specify blocks off
options=()
if [ "$1" = --gates ]; then
  options+=(-nospecify)
  shift
fi
list=$1
top=$2
seconds=$3
shift 3

# A run still going after SECONDS is ended, and fails the check
exec timeout --kill-after=30 "$seconds" poppy sim "${options[@]}" -f "$list" --top "$top" --seed 1 \
  --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" "$@"
