#!/usr/bin/env bash
# Testbench build and one run
set -euo pipefail
folder=$1
plusargs=$2
shift 2
mkdir -p "$folder"

# List the sources
printf '%s\n' "$@" > "$folder/files.f"

# Build the two-state simulation of the bench
echo "testbench: building $# files in $folder"
poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$folder/obj" --top-module wasp_sse_tb -o bench -f "$folder/files.f" > "$folder/build.txt" 2>&1 \
  || { tail -20 "$folder/build.txt"; exit 1; }

# Run from the current folder, which holds the cases
echo "testbench: running $plusargs"
status=0
# shellcheck disable=SC2086
"$folder/obj/bench" $plusargs +period_ns=1 > "$folder/log.txt" 2>&1 || status=$?
grep -E "^ERROR|^BENCH" "$folder/log.txt" | head -20
echo "testbench: simulator exit status $status, log in $folder/log.txt"
test "$status" = 0
grep -q "^BENCH PASS$" "$folder/log.txt"
if grep -q "^BENCH FAIL" "$folder/log.txt"; then exit 1; fi
