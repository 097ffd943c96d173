#!/usr/bin/env bash
# Front-end unit tests: fft8, analysis_filter with fft8, ref_fifo, cfg_port with cfg_regs
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FRONT_BUILD:-$root/build/r1/unit}
rtl=$root/rtl
tests=$root/tests/unit
icg=$root/tb/models/ICGx1_ASAP7_75t_R.sv
mkdir -p "$out"

python3 "$tests/front_vectors.py" "$out/vectors"

# The ICG model's second comment line starts with "Verilator", which
# Verilator reads as a metacomment, hence -Wno-BADVLTPRAGMA.
build() {
  local name=$1
  shift
  verilator --binary --timing --timescale-override 1ns/1ps -j 3 --build-jobs 3 \
    -Wno-BADVLTPRAGMA -Wno-INITIALDLY -Wno-ZERODLY \
    -Mdir "$out/obj_$name" "$@" > "$out/build_$name.log" 2>&1 \
    || { echo "build of $name failed, see $out/build_$name.log"; exit 1; }
}

build fft8 --top-module fft8_tb \
  "$rtl/round_saturate.sv" "$rtl/frame_timer.sv" "$rtl/fft8.sv" "$tests/fft8_tb.sv"

for taps in 3 4 5; do
  build "analysis_$taps" --top-module analysis_tb -GTAPS=$taps \
    "$rtl/sra_coeffs_pkg.sv" "$rtl/round_saturate.sv" "$rtl/clock_gate.sv" "$icg" \
    "$rtl/frame_timer.sv" "$rtl/analysis_filter.sv" "$rtl/fft8.sv" "$tests/analysis_tb.sv"
done

build ref_fifo --top-module ref_fifo_tb \
  "$rtl/reset_sync.sv" "$rtl/cdc_sync.sv" "$rtl/clock_gate.sv" "$icg" \
  "$rtl/frame_timer.sv" "$rtl/ref_fifo.sv" "$rtl/cfg_regs.sv" "$tests/ref_fifo_tb.sv"

build cfg --top-module cfg_tb \
  "$rtl/reset_sync.sv" "$rtl/cdc_sync.sv" "$rtl/clock_gate.sv" "$icg" \
  "$rtl/frame_timer.sv" "$rtl/cfg_port.sv" "$rtl/cfg_regs.sv" "$tests/cfg_tb.sv"

failures=0

run() {
  local name=$1
  local top=$2
  local log=$out/run_$3.log
  shift 3
  if "$out/obj_$name/V$top" +vectors="$out/vectors" "$@" > "$log" 2>&1 && grep -q "PASS" "$log"; then
    grep -E "PASS|^cfg: [0-9]|words delivered" "$log"
  else
    echo "FAIL: $name $*, see $log"
    grep -E "FAIL|: cycle|ps: " "$log" | head -5 || true
    failures=$((failures + 1))
  fi
}

run fft8 fft8_tb fft8
for taps in 3 4 5; do
  run "analysis_$taps" analysis_tb "analysis_$taps"
done

# ref_clk and cfg_clk phases against core_clk
for phase in 0 900 2100 3600; do
  run ref_fifo ref_fifo_tb "ref_fifo_$phase" +phase_ps=$phase
done

for phase in 1300 5700; do
  run cfg cfg_tb "cfg_$phase" +phase_ps=$phase
done

if [ "$failures" -ne 0 ]; then
  echo "$failures unit test runs failed"
  exit 1
fi
echo "all front-end unit tests passed"
