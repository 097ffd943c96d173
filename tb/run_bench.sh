#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run every run.
# Usage, from anywhere: tb/run_bench.sh [run ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="${BENCH_BUILD:-$root/build/v/bench}"
cd "$root"

runs=(workload resets_alone reset_min registers fifo residuals delays drift tone loop_phase read_reset holds)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

sources=(rtl/sra_coeffs_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/sra_coeffs_pkg.sv ] || sources+=("$file")
done
sources+=(tb/models/*.sv tb/*.sv)

mkdir -p "$build"
if ! verilator --binary --timing -j 3 --build-jobs 3 \
    --top-module sra_tb -Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "verilator build failed"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  log="$build/$run.log"
  start=$(date +%s.%N)
  "$build/obj/Vsra_tb" "+test=$run" +period_ns=1 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    passed=$((passed + 1))
    printf "PASS %-14s %6.2f s\n" "$run" "$seconds"
  else
    failed=$((failed + 1))
    printf "FAIL %-14s %6.2f s\n" "$run" "$seconds"
    grep "BENCH FAIL" "$log" | head -5 | sed 's/^/     /'
  fi
  grep "^FIGURE" "$log" | sed 's/^/     /'
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
