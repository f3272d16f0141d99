#!/usr/bin/env bash
# run_bench.sh LOG_DIR RUNS COMMAND..., with the plusargs of each run appended to COMMAND
set -uo pipefail

log_dir=$1
runs=$2
shift 2
mkdir -p "$log_dir"

failed=0
total_start=$(date +%s%N)
printf '%-16s %-6s %8s  %s\n' run result seconds figures
for run in $runs; do
  log="$log_dir/$run.log"
  start=$(date +%s%N)
  timeout 600 "$@" "+test=$run" +period_ns=1.111 > "$log" 2>&1
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  result=pass
  if [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|^ERROR|Assertion failed' "$log"; then
    result=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf '%-16s %-6s %4d.%03d  %s\n' "$run" "$result" $((milliseconds / 1000)) $((milliseconds % 1000)) "$figures"
  if [ "$result" = FAIL ]; then
    grep -E '^ERROR|BENCH FAIL|%Error' "$log" | head -5 | sed 's/^/    /'
  fi
done
milliseconds=$(( ($(date +%s%N) - total_start) / 1000000 ))
printf 'all runs: %d.%03d seconds, %d failed\n' $((milliseconds / 1000)) $((milliseconds % 1000)) "$failed"
[ "$failed" -eq 0 ]
