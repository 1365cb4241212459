#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/tb}
mkdir -p "$build"

runs=(workload stripe_order model core_reset apb_reset both_resets idle loading_reads fairness boundary regs reg_reset reg_power_up)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# BUILD
sources=(rtl/ris_pkg.sv $(ls rtl/*.sv | grep -v '/ris_pkg.sv$') tb/models/*.sv tb/ris_top_tb.sv)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 -DBENCH_RTL --top-module ris_top_tb \
    -Mdir "$build/obj" -o ris_top_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "bench build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# RUNS
passed=0
failed=0
total_start=$(date +%s%N)
printf '%-14s %8s %8s  %s\n' run cycles seconds result
for run in "${runs[@]}"; do
  log="$build/$run.log"
  start=$(date +%s%N)
  timeout 300 "$build/obj/ris_top_tb" "+test=$run" +period_ns=0.9469 > "$log" 2>&1
  status=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s%N)" 'BEGIN {printf "%.2f", (b - a) / 1e9}')

  # Verilator closes with its own report lines, which start with a dash.
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  cycles=$(awk '$1 == "FIGURE" && $2 == "cycles" {print $3}' "$log")
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    result=pass
    passed=$((passed + 1))
  else
    result="FAIL (exit $status: $last)"
    failed=$((failed + 1))
  fi
  printf '%-14s %8s %8s  %s\n' "$run" "${cycles:--}" "$seconds" "$result"
  grep '^FIGURE words_per_cycle' "$log" | sed 's/^/    /'
done
awk -v a="$total_start" -v b="$(date +%s%N)" 'BEGIN {printf "all runs took %.1f s\n", (b - a) / 1e9}'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
