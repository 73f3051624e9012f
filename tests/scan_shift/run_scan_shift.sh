#!/usr/bin/env bash
set -uo pipefail

folder=$1
shift

# A run passes when the simulator exits cleanly, the bench prints SCAN PASS and never
# SCAN FAIL.
start=$(date +%s.%N)
"$@" > "$folder/sim.log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
chains=$(grep -cE '^ *[0-9]+ +[0-9]+ +(yes|no) ' "$folder/sim.log")

if [ $status -eq 0 ] && grep -qx 'SCAN PASS' "$folder/sim.log" \
   && ! grep -q 'SCAN FAIL' "$folder/sim.log"; then
  printf 'PASS  %-40s %3d chains %6.1f s\n' "$folder" "$chains" "$seconds"
  exit 0
fi

grep -m 20 -E '^ *[0-9]+ .* FAIL |^(ERROR|FATAL)|[Ee]rror' "$folder/sim.log"
printf 'FAIL  %-40s %3d chains %6.1f s  exit status %d, see %s/sim.log\n' \
  "$folder" "$chains" "$seconds" $status "$folder"
exit 1
