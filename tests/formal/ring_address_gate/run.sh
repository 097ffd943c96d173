#!/usr/bin/env bash
# Equivalence of ring_bank and a copy with one change, by default the
# surviving mutant (ring 5 address gate enabled in every cycle).
#   run.sh [output folder] [change] [depth]
# change: address-gate (default), or ring4-gate and setup-skipped, two
# changes that can be seen and must fail. A depth of about 80 half-cycles
# lets the base case reach their counterexamples.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/formal/ring_address_gate"
out=$(realpath -m "${1:-$root/build/formal/ring_address_gate}")
change=${2:-address-gate}
depth=${3:-}

rm -rf "$out"
mkdir -p "$out/src"

for file in clock_gate.sv ring_sram.sv frame_timer.sv cdc_sync.sv cfg_regs.sv round_saturate.sv \
            operand_line.sv carry_save_tree.sv product_compressor.sv complex_multiplier.sv \
            weight_engine.sv ring_bank.sv; do
  cp "$root/rtl/$file" "$out/src/"
done
cp "$root/tb/models/ICGx1_ASAP7_75t_R.sv" "$out/src/"
cp "$here/ring_address_gate_check.sv" "$here/formal_clock.v" \
   "$here/fakeram_256x64.sv" "$here/ring_address_gate.sby" "$out/src/"

# changed copy of the bank
case "$change" in
  address-gate)
    pattern='^      \.enable    (write_load || setup),$'
    replacement='      .enable    (write_load || (k == 5 ? 1'"'"'b1 : setup)),'
    ;;
  setup-skipped)
    pattern='^      \.enable    (write_load || setup),$'
    replacement='      .enable    (write_load || (k == 5 ? !setup : setup)),'
    ;;
  ring4-gate)
    pattern='^      \.enable    (write_load || setup),$'
    replacement='      .enable    (write_load || (k == 4 ? 1'"'"'b1 : setup)),'
    ;;
  *)
    echo "ring_address_gate: unknown change $change" >&2
    exit 2
    ;;
esac

matches=$(grep -c -- "$pattern" "$root/rtl/ring_bank.sv" || true)
if [ "$matches" != 1 ]; then
  echo "ring_address_gate: FAIL, change $change matches $matches lines of rtl/ring_bank.sv" >&2
  exit 1
fi
sed -e 's/^module ring_bank (/module ring_bank_changed (/' \
    -e "s/$pattern/$replacement/" \
    "$root/rtl/ring_bank.sv" > "$out/src/ring_bank_changed.sv"
if cmp -s "$root/rtl/ring_bank.sv" "$out/src/ring_bank_changed.sv" \
   || ! grep -q '^module ring_bank_changed (' "$out/src/ring_bank_changed.sv"; then
  echo "ring_address_gate: FAIL, changed copy not made" >&2
  exit 1
fi

if [ -n "$depth" ]; then
  sed -i "s/^depth .*/depth $depth/" "$out/src/ring_address_gate.sby"
fi

# only a full proof passes, a counterexample or an undecided induction fails
if (cd "$out/src" && sby -f -d "$out/proof" ring_address_gate.sby) > "$out/sby.log" 2>&1 \
   && grep -q "DONE (PASS, rc=0)" "$out/sby.log"; then
  grep -h "summary: successful proof" "$out/sby.log"
  echo "ring_address_gate: PASS, $change equivalent"
else
  tail -n 20 "$out/sby.log"
  echo "ring_address_gate: FAIL, $change not proven equivalent (see $out/proof)"
  exit 1
fi
