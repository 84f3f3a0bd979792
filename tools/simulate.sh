#!/usr/bin/env bash
# Simulator call

set -euo pipefail

threads=4
options=()
while [ $# -gt 0 ]; do
  case "$1" in
    --threads) threads=$2; shift 2 ;;
    # Leave out the cells' timing, so that a netlist runs in zero delay
    --gates) options+=(-nospecify); shift ;;
    *) break ;;
  esac
done

if [ $# -lt 2 ]; then
  echo "usage: simulate.sh [--threads N] [--gates] TOP FILE_LIST [INCLUDE_DIR | +PLUSARG] ..." >&2
  exit 2
fi
top=$1
list=$2
shift 2

# Take plusargs as they are and other words as include folders
for word in "$@"; do
  case "$word" in
    +*) options+=("$word") ;;
    *) options+=(-I "$word") ;;
  esac
done

exec poppy sim --threads "$threads" --seed 1 --top "$top" -f "$list" "${options[@]}"
