#!/usr/bin/env bash
# Runs a gate-level bench from the folder that holds its pattern: zero delay, four states.
set -euo pipefail
work=$1
top=$2
files=$3

cd "$work"
poppy sim -f "$files" --top "$top" -nospecify --threads "${THREADS:-4}" --seed 1
