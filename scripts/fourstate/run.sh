#!/usr/bin/env bash
# Four-state gate-level check of the synthesized or the final netlist in Icarus Verilog
# Usage: [FOURSTATE_NETLIST=FILE] [FOURSTATE_STITCHED=1] scripts/fourstate/run.sh [--selftest] [--run-ns N]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/fourstate"
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
results="$root/build/flow/orfs/results/asap7/sra_aligner/base"
cd "$root"

selftest=0
stitched=
[ "${FOURSTATE_STITCHED:-0}" = 1 ] && stitched=+stitched
run_ns=
while [ $# -gt 0 ]; do
  case "$1" in
    --selftest) selftest=1 ;;
    --run-ns) run_ns=$2; shift ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
  shift
done
if [ -z "$run_ns" ]; then
  run_ns=3000
  [ $selftest -eq 1 ] && run_ns=1000
fi

# netlist
# Newer ORFS keeps only the database after synthesis, so the yosys netlist
# that it was read from stands in for 1_synth.v.
netlist="${FOURSTATE_NETLIST:-}"
for candidate in "$results/1_synth.v" "$results/1_2_yosys.v"; do
  if [ -z "$netlist" ] && [ -f "$candidate" ]; then
    netlist=$candidate
  fi
done
if [ -z "$netlist" ]; then
  netlist=$(find "$root/build/flow/orfs/results" -name '*synth*.v' -o -name '*yosys*.v' 2>/dev/null | head -1)
fi
if [ -z "$netlist" ]; then
  echo "no synthesized netlist under build/flow/orfs/results, run make synth first"
  exit 1
fi
echo "netlist $netlist"

# cell models
# The PDK has Verilog models for RVT cells only. The LVT and SLVT cells have
# the same function, so their models are renamed copies. The UDPs are guarded
# by ifdef and are defined once.
mkdir -p "$build/cells"
cells=()
for file in "$kit"/asap7sc7p5t_*_RVT_*.v; do
  cells+=("$file")
  for vt in L SL; do
    copy="$build/cells/$(basename "$file" .v)_$vt.v"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$copy"
    cells+=("$copy")
  done
done

# compile and run
# Icarus cannot model the ifnone edge paths in the specify block of
# DFFASRHQNx1 and says so with "sorry". The netlist has no such cell and every
# path delay is zero, so those lines are left out of the error output.
compile() {
  local name=$1 source=$2
  local start=$SECONDS
  if ! iverilog -g2012 -I tests -s fourstate_tb -o "$build/$name.vvp" \
      tests/fourstate_tb.sv tb/models/fakeram_256x64.sv "${cells[@]}" "$source" \
      > "$build/$name.compile.log" 2>&1; then
    grep -v "warning\|sorry: ifnone" "$build/$name.compile.log" | head -20
    echo "iverilog failed for $name"
    return 1
  fi
  echo "compiled $name in $((SECONDS - start)) s"
}

simulate() {
  local name=$1 log=$2
  shift 2
  local start=$SECONDS
  vvp -n "$build/$name.vvp" "+run_ns=$run_ns" $stitched "$@" > "$log" 2>&1
  echo "simulated $(basename "$log" .log) in $((SECONDS - start)) s"
  grep "^fourstate:\|^FOURSTATE" "$log"
  grep -q "^FOURSTATE PASS" "$log" && ! grep -q "^FOURSTATE FAIL" "$log"
}

if [ $selftest -eq 0 ]; then
  compile netlist "$netlist" || exit 1
  if simulate netlist "$build/netlist.log"; then
    echo "fourstate: 1 passed, 0 failed"
    exit 0
  fi
  echo "fourstate: 0 passed, 1 failed"
  exit 1
fi

# self-test on bad inputs, each of which must fail
# Each mutant replaces one flop of the netlist with a tie cell on its QN
# output, which carries the inverse of the stored value. Tying the core reset
# synchronizer output inactive means the core never sees a reset, and tying
# the ring settled flag active makes ring words readable that were not written
# since the reset.
mutate() {
  local instance=$1 value=$2 output=$3
  python3 - "$netlist" "$output" "$instance" "$value" <<'PY'
import re
import sys

source, target, instance, value = sys.argv[1:]
text = open(source).read()
pattern = re.compile(r"\n\s*DFFHQNx\d_ASAP7_75t_\w+ \\" + re.escape(instance) + r"\$\S*\s*\((.*?)\);", re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"flop {instance} not found")
net = re.search(r"\.QN\((.*?)\s*\)", match.group(1), re.S).group(1).strip()
if value == "1":
    tie = f"TIEHIx1_ASAP7_75t_L \\{instance}.tie  (.H({net}));"
else:
    tie = f"TIELOx1_ASAP7_75t_L \\{instance}.tie  (.L({net}));"
text = text[:match.start()] + "\n  " + tie + text[match.end():]
open(target, "w").write(text)
print(f"{instance}: QN net {net} tied to {value}")
PY
}

compile netlist "$netlist" || exit 1
mutate u_core_reset.rst 1 "$build/netlist_no_core_reset.v" || exit 1
mutate u_ring_bank.settled 0 "$build/netlist_ring_settled.v" || exit 1
compile no_core_reset "$build/netlist_no_core_reset.v" || exit 1
compile ring_settled "$build/netlist_ring_settled.v" || exit 1

passed=0
failed=0
for case in no_core_reset_pin no_core_reset_sync ring_settled; do
  case $case in
    no_core_reset_pin) simulate netlist "$build/$case.log" +no_core_reset ;;
    no_core_reset_sync) simulate no_core_reset "$build/$case.log" ;;
    ring_settled) simulate ring_settled "$build/$case.log" ;;
  esac
  if [ $? -eq 0 ]; then
    echo "$case: the check passed on a bad input"
    failed=$((failed + 1))
  else
    echo "$case: the check failed as it must"
    passed=$((passed + 1))
  fi
done
echo "fourstate selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
