#!/usr/bin/env bash
# Unit tests of ring_bank, ifft8 and synthesis_filter
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/r3/unit
mkdir -p "$out"

verilate() {
  local name=$1
  shift
  verilator --binary --timing -j 3 --build-jobs 3 \
    --x-assign unique --x-initial unique \
    -I"$root/rtl" -Mdir "$out/$name" "$@" > "$out/$name.build.log" 2>&1 \
    || { cat "$out/$name.build.log"; echo "run_back: build of $name failed"; return 1; }
}

run() {
  local name=$1
  shift
  local log=$out/$name.log
  if "$@" > "$log" 2>&1 && grep -q "PASS" "$log"; then
    grep "PASS" "$log"
  else
    cat "$log"
    echo "run_back: $name FAILED"
    failures=$((failures + 1))
  fi
}

failures=0

# delay rings
python3 "$root/tests/unit/back_reference.py" ring "$out"
verilate ring_bank --top-module ring_bank_tb \
  "$root/tests/unit/ring_bank_tb.sv" \
  "$root/rtl/ring_bank.sv" \
  "$root/rtl/ring_sram.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/tb/models/fakeram_256x64.sv" \
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv"
run ring_bank "$out/ring_bank/Vring_bank_tb" +verilator+rand+reset+2 "+vectors=$out/ring_vectors.txt"

# synthesis bank, every supported TAPS
for taps in 3 4 5; do
  python3 "$root/tests/unit/back_reference.py" synthesis "$taps" "$out"
  verilate "synthesis_$taps" --top-module synthesis_tb -GTAPS="$taps" \
    "$root/rtl/sra_coeffs_pkg.sv" \
    "$root/tests/unit/synthesis_tb.sv" \
    "$root/rtl/ifft8.sv" \
    "$root/rtl/ifft_butterfly.sv" \
    "$root/rtl/ifft_twiddle.sv" \
    "$root/rtl/carry_save_reduction.sv" \
    "$root/rtl/synthesis_filter.sv" \
    "$root/rtl/round_saturate.sv" \
    "$root/rtl/clock_gate.sv" \
    "$root/tb/models/ICGx1_ASAP7_75t_R.sv"
  run "synthesis_$taps" "$out/synthesis_$taps/Vsynthesis_tb" +verilator+rand+reset+2 \
    "+vectors=$out/synthesis_vectors_$taps.txt"
done

if [ "$failures" -ne 0 ]; then
  echo "run_back: $failures test(s) failed"
  exit 1
fi
echo "run_back: all tests passed"
