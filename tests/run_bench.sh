#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.." || exit 2

build_dir=${BENCH_BUILD_DIR:-build/bench}
file_list=${BENCH_FILE_LIST:-tb/rmc_tb.f}
period_ns=${BENCH_PERIOD_NS:-0.941}
jobs=${BENCH_JOBS:-4}
seed=${BENCH_SEED:-1}

# Runs that start the design from random register and memory contents.
random_start_runs=" reset_mid "

if [ $# -gt 0 ]; then
  runs=("$@")
else
  runs=(workload full_scale asymmetric gaps no_rows reset_skew silent_antenna wrap config
        reset_mid misaligned tag_rules)
fi

# BUILD
# The bench is rebuilt when the content of its sources or options changes.
build_flags=(--binary --timing -Wno-fatal --x-initial unique --top-module rmc_tb
             --build-jobs "$jobs" -o rmc_tb)

mapfile -t sources < <(grep -v '^[[:space:]]*$' "$file_list")
for source in "${sources[@]}"; do
  if [ ! -f "$source" ]; then
    echo "missing source $source (from $file_list)"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
done

stamp=$({ verilator --version; echo "${build_flags[*]}"; cat "$file_list"; cat "${sources[@]}"; } \
        | sha256sum | cut -d' ' -f1)
binary=$build_dir/obj/rmc_tb

if [ ! -x "$binary" ] || [ "$(cat "$build_dir/stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -rf "$build_dir/obj" "$build_dir/stamp"
  mkdir -p "$build_dir"
  if ! verilator "${build_flags[@]}" --Mdir "$build_dir/obj" -f "$file_list" \
       > "$build_dir/build.log" 2>&1 || [ ! -x "$binary" ]; then
    grep -m 5 '%Error' "$build_dir/build.log"
    echo "bench build failed, see $build_dir/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
  echo "$stamp" > "$build_dir/stamp"
fi

# RUNS
# A run passes when the bench exits cleanly, never prints BENCH FAIL and its
# last own line is BENCH PASS. Lines from the simulator itself start with '- '.
passed=0
failed=0
mkdir -p "$build_dir/logs"

for run in "${runs[@]}"; do
  log=$build_dir/logs/$run.log
  start=$(date +%s.%N)
  start_state=()
  if [[ $random_start_runs == *" $run "* ]]; then
    start_state=(+verilator+rand+reset+2 "+verilator+seed+$seed")
  fi
  "$binary" "${start_state[@]}" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)

  if [ $status -eq 0 ] && ! grep -q 'BENCH FAIL' "$log" && [ "$last" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    printf 'PASS  %-15s %6.1f s\n' "$run" "$seconds"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 -E '^(ERROR|MISMATCH)|%Error|%Fatal' "$log")
    printf 'FAIL  %-15s %6.1f s  %s\n' "$run" "$seconds" "${reason:-exit status $status}"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
