#!/usr/bin/env bash
# Runs the CI stages side by side and prints one line per stage and a total.
set -u
cd "$(dirname "$0")/.."
BUILD=${BUILD:-build}
logs=$BUILD/ci
rm -rf "$logs"
mkdir -p "$logs"

stages=(lint checks model-test unit sim fpga mutations)

declare -A commands=(
  [lint]="make lint"
  [model-test]="make model-test"
  [unit]="make unit"
  [sim]="make sim"
  [checks]="make checks"
  [fpga]="make pack-check"
  [mutations]="make mutations"
)

start=$(date +%s)
for stage in "${stages[@]}"; do
  ( stage_start=$(date +%s)
    timeout 150m bash -c "${commands[$stage]}" >"$logs/$stage.log" 2>&1
    echo $? >"$logs/$stage.rc"
    echo $(( $(date +%s) - stage_start )) >"$logs/$stage.seconds" ) &
done
wait

passed=0
failed=0
for stage in "${stages[@]}"; do
  rc=$(cat "$logs/$stage.rc" 2>/dev/null || echo 99)
  seconds=$(cat "$logs/$stage.seconds" 2>/dev/null || echo "?")
  if [ "$rc" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $stage ($seconds s)"
  else
    failed=$((failed + 1))
    echo "FAIL $stage (exit $rc, $seconds s), last lines of $logs/$stage.log:"
    tail -n 30 "$logs/$stage.log" | sed 's/^/    /'
  fi
done
echo "elapsed $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
