#!/usr/bin/env bash
# Four-state reset simulation
set -euo pipefail
folder=$1
shift
mkdir -p "$folder"

# List the sources
printf '%s\n' "$@" > "$folder/files.f"

# Simulate in four states and keep the log
echo "reset check: simulating $# files in four states"
poppy sim -f "$folder/files.f" --top reset_check_tb --seed 1 2>&1 | tee "$folder/log.txt"
grep -q "reset check: PASS" "$folder/log.txt"
