#!/usr/bin/env bash
# Scan shift simulation of a netlist
set -euo pipefail
folder=$1
shift
threads=${SCAN_SHIFT_THREADS:-4}

# List the sources; the folder holds the chain include
printf '%s\n' "$@" > "$folder/files.f"

# Simulate without timing checks or path delays
echo "scan shift: simulating $# files on $threads threads"
status=0
poppy sim -f "$folder/files.f" +incdir+"$folder" --top scan_shift_tb -nospecify --threads "$threads" --seed 1 2>&1 | tee "$folder/log.txt" || status=$?
echo "scan shift: simulator exit status $status, log in $folder/log.txt"
test "$status" = 0
grep -q "^SCAN SHIFT PASS" "$folder/log.txt"
