#!/usr/bin/env bash
# Unit tests of weight_engine and residual_buffer against the reference model.
# With --mutate every test runs on a deliberately wrong model and must fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/r2/unit
mutate=""
if [[ "${1:-}" == "--mutate" ]]; then
  mutate="--mutate"
  shift
fi
tests=("$@")
if [[ ${#tests[@]} -eq 0 ]]; then
  tests=(update loop_phase shifts saturation freeze_enable preset readback hold loop_delay reset overrun)
fi

mkdir -p "$out"

verilator --binary --timing -j 3 --build-jobs 3 -Wno-fatal \
  --x-assign unique --x-initial unique \
  --top-module weight_engine_tb -Mdir "$out/obj" -o weight_engine_tb \
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/round_saturate.sv" \
  "$root/rtl/carry_save_tree.sv" \
  "$root/rtl/product_compressor.sv" \
  "$root/rtl/complex_multiplier.sv" \
  "$root/rtl/operand_line.sv" \
  "$root/rtl/residual_buffer.sv" \
  "$root/rtl/weight_engine.sv" \
  "$root/tests/unit/weight_engine_tb.sv" > "$out/build.log" 2>&1 || {
  cat "$out/build.log"
  exit 1
}

failed=0
seed=1
for test in "${tests[@]}"; do
  cycles=$(python3 "$root/tests/unit/weight_vectors.py" --test "$test" --out "$out/vectors" $mutate)
  seed=$((seed + 1))
  if "$out/obj/weight_engine_tb" +name="$test" \
      +stimulus="$out/vectors/$test.stimulus.hex" +expected="$out/vectors/$test.expected.hex" \
      +cycles="$cycles" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$out/$test.log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  grep -E "cycle [0-9]+ slot" "$out/$test.log" | head -3 || true
  grep -oE "$test: (PASS|FAIL).*" "$out/$test.log" || echo "$test: no result"
  if [[ -n "$mutate" && "$result" == pass ]]; then
    echo "$test: passed on the wrong model"
    failed=1
  elif [[ -z "$mutate" && "$result" == fail ]]; then
    failed=1
  fi
done

exit $failed
