#!/usr/bin/env bash
# Runs make targets as tests and prints a pass or fail line for each.
# Each argument is a lane of targets that run one after the other, and the lanes run side by side.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/tests

run_lane() {
  local lane=$1
  local target log start result
  for target in $2; do
    log="build/tests/$target.log"
    start=$(date +%s)
    if make --no-print-directory "$target" > "$log" 2>&1; then
      result=pass
    else
      result=FAIL
    fi
    printf '%-22s %-5s %5d s  %s\n' "$target" "$result" "$(( $(date +%s) - start ))" "$log" \
      | tee -a "build/tests/lane$lane.result"
  done
}

# LANES
rm -f build/tests/lane*.result
lane=0
pids=()
for targets in "$@"; do
  lane=$((lane + 1))
  run_lane "$lane" "$targets" &
  pids+=($!)
done
wait "${pids[@]}"

# SUMMARY
expected=$(echo "$@" | wc -w)
passed=$(cat build/tests/lane*.result 2> /dev/null | grep -c ' pass ')
failed=$(cat build/tests/lane*.result 2> /dev/null | grep -c ' FAIL ')
for log in $(cat build/tests/lane*.result 2> /dev/null | awk '$2 == "FAIL" { print $5 }'); do
  echo "--- $log"
  tail -n 25 "$log" | sed 's/^/    /'
done
echo "$passed passed, $failed failed of $expected"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]
