#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.." || exit 2

# The simulator's command line, with the file list, top and seed in it, and the options of a
# random start come from the make include in tools/.
command_line=${BENCH_SIM_COMMAND:-}
random_start=${BENCH_SIM_RANDOM_START:-}
build_dir=${BENCH_BUILD_DIR:-build/bench_sim}
period_ns=${BENCH_PERIOD_NS:-0.941}
jobs=${BENCH_JOBS:-4}

# Runs that start the design from random register and memory contents.
random_start_runs=" reset_mid "
reset_cycles=20   # RESET_CYCLES of the bench

if [ $# -gt 0 ]; then
  runs=("$@")
else
  runs=(workload full_scale asymmetric gaps no_rows reset_skew silent_antenna wrap config
        reset_mid misaligned tag_rules)
fi

if [ -z "$command_line" ]; then
  echo "no simulator command in BENCH_SIM_COMMAND"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
for run in "${runs[@]}"; do
  if [[ $random_start_runs == *" $run "* ]] && [ -z "$random_start" ]; then
    echo "$run starts from a random state, but BENCH_SIM_RANDOM_START is empty"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
done

# ONE RUN
# Each run writes its log, its exit status and its wall time; the judging is done afterwards so
# that the runs can go side by side.
mkdir -p "$build_dir/logs"

simulate() {
  local run=$1
  local log=$build_dir/logs/$run.log
  local options=()
  if [[ $random_start_runs == *" $run "* ]]; then
    read -r -a options <<< "$random_start"
  fi
  local start
  start=$(date +%s.%N)
  $command_line "${options[@]}" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
  echo $? > "$build_dir/logs/$run.status"
  echo "$(date +%s.%N) - $start" | bc > "$build_dir/logs/$run.seconds"
}

rm -f "$build_dir"/logs/*.status "$build_dir"/logs/*.seconds
running=0
for run in "${runs[@]}"; do
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  simulate "$run" &
  running=$((running + 1))
done
wait

# RESULTS
# A run passes when the simulator exits cleanly, the log never shows BENCH FAIL and its last
# line is BENCH PASS. The bench prints BENCH PASS only after the whole run length of case.hex,
# so the simulated cycles are that length plus the initial reset.
passed=0
failed=0
summary=$build_dir/summary.txt
printf '%-6s%-15s %9s %8s\n' '' run cycles seconds > "$summary"

for run in "${runs[@]}"; do
  log=$build_dir/logs/$run.log
  status=$(cat "$build_dir/logs/$run.status" 2>/dev/null || echo missing)
  seconds=$(cat "$build_dir/logs/$run.seconds" 2>/dev/null || echo 0)
  length=$(sed -n 2p "tests/cases/$run/case.hex" 2>/dev/null)
  cycles=$(( ${length:+16#$length} + reset_cycles ))
  last=$(grep -v '^[[:space:]]*$' "$log" 2>/dev/null | tail -n 1)

  if [ "$status" = 0 ] && ! grep -q 'BENCH FAIL' "$log" && [ "$last" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    line=$(printf 'PASS  %-15s %9d %8.1f' "$run" "$cycles" "$seconds")
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 -E '^(ERROR|MISMATCH)|%Error|%Fatal' "$log" 2>/dev/null)
    line=$(printf 'FAIL  %-15s %9s %8.1f  %s' "$run" - "$seconds" "${reason:-exit status $status}")
  fi
  echo "$line"
  echo "$line" >> "$summary"
done

echo "$passed passed, $failed failed" | tee -a "$summary"
[ $failed -eq 0 ]
