#!/usr/bin/env bash
# Simulator call with random register start values

set -euo pipefail

threads=1
seed=1
module=beguinet
options=()
while [ $# -gt 0 ]; do
  case "$1" in
    --threads) threads=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --module) module=$2; shift 2 ;;
    *) break ;;
  esac
done

if [ $# -lt 2 ]; then
  echo "usage: random_init.sh [--threads N] [--seed N] [--module NAME] TOP FILE_LIST [INCLUDE_DIR | +PLUSARG] ..." >&2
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

# Draw the start value of every register of the module from the seed. The
# module runs in two states, so no register starts unknown, and the bench
# keeps its own seed, so only the start state changes from seed to seed.
exec poppy sim --threads "$threads" --seed 1 --top "$top" -f "$list" \
  --two-state=random:"$seed" --two-state-module "$module" "${options[@]}"
