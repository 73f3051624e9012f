#!/usr/bin/env bash
set -uo pipefail

folder=$1
shift

# A run passes when the simulator exits cleanly, the bench prints XCHECK PASS and never
# XCHECK FAIL.
start=$(date +%s.%N)
"$@" > "$folder/sim.log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

if [ $status -eq 0 ] && grep -qx 'XCHECK PASS' "$folder/sim.log" \
   && ! grep -q 'XCHECK FAIL' "$folder/sim.log"; then
  printf 'PASS  %-40s %6.1f s\n' "$folder" "$seconds"
  exit 0
fi

grep -m 10 -E '^(ERROR|FATAL)|[Ee]rror' "$folder/sim.log"
printf 'FAIL  %-40s %6.1f s  exit status %d, see %s/sim.log\n' "$folder" "$seconds" $status "$folder"
exit 1
