#!/usr/bin/env bash
# Scan shift simulation of the gate-level netlist in Icarus Verilog
# Usage: scripts/scan_shift/run.sh [--selftest]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
chains="$root/scripts/scan_shift/chains.py"
cd "$root"

selftest=0
while [ $# -gt 0 ]; do
  case "$1" in
    --selftest) selftest=1 ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
  shift
done

netlist="${SCAN_NETLIST:-build/views/sra_aligner.v}"
order="${SCAN_ORDER:-build/layout/scan_order.txt}"
build="${SCAN_SHIFT_WORK:-build/scan_shift}"
mkdir -p "$build"

# cell models
rm -rf "$build/cells"
mapfile -t cells < <(python3 scripts/scan_shift/cells.py "$kit" "$build/cells")
if [ ${#cells[@]} -eq 0 ]; then
  echo "no cell models from $kit"
  exit 1
fi

# compile
# The simulator reads a copy of the netlist in which instances that share
# their name with a net are renamed and cells without connections are left
# out.
compile() {
  local name=$1 source=$2
  local start=$SECONDS
  rm -f "$build/$name.vvp"
  if [ ! -f "$source" ]; then
    echo "$name: no netlist $source"
    return 1
  fi
  python3 "$chains" simulator-copy --netlist "$source" --out "$build/$name.sim.v" | sed "s/^/$name: /"
  if [ "${PIPESTATUS[0]}" -ne 0 ]; then
    echo "$name: cannot read $source"
    return 1
  fi
  if ! iverilog -g2012 -I tests -s scan_shift_tb -o "$build/$name.vvp" \
      tests/scan_shift_tb.sv tb/models/fakeram_256x64.sv "${cells[@]}" "$build/$name.sim.v" \
      > "$build/$name.compile.log" 2>&1; then
    grep -v warning "$build/$name.compile.log" | head -20
    echo "$name: iverilog failed"
    return 1
  fi
  echo "$name: compiled $source in $((SECONDS - start)) s"
}

# trace and simulations
# Each run has random data in one group of chains, ones in the next group and
# zeros in the rest, because random data in every chain at once runs at about
# a quarter of the speed of constant data while the functional logic follows
# the flops. The four runs go in parallel, and every chain sees each pattern.
groups=("0 1" "2 3" "4 5" "6 7")
run_plusargs() {
  local run=$1 group chain pattern
  for group in "${!groups[@]}"; do
    pattern=zeros
    [ "$group" -eq "$run" ] && pattern=random
    [ "$group" -eq $(((run + 1) % ${#groups[@]})) ] && pattern=ones
    for chain in ${groups[$group]}; do
      echo "+pattern$chain=$pattern"
    done
  done
}

# The structural trace and the simulations are all run and reported even
# when one of them fails, so a bad input shows in each.
check() {
  local name=$1 image=$2 source=$3 chain_order=$4
  shift 4
  local runs=("$@")
  local status=0 start=$SECONDS run logs=() pids=() complete=
  for file in "$source" "$chain_order"; do
    if [ ! -f "$file" ]; then
      echo "$name: no file $file"
      return 1
    fi
  done

  rm -f "$build/$name.plusargs" "$build/$name".*.log
  python3 "$chains" check --order "$chain_order" --netlist "$source" \
    --plusargs "$build/$name.plusargs" > "$build/$name.trace.log" 2>&1 || status=1
  sed "s/^/$name: /" "$build/$name.trace.log"
  if [ ! -s "$build/$name.plusargs" ] || [ ! -f "$build/$image.vvp" ]; then
    echo "$name: the simulation cannot run"
    return 1
  fi

  for run in "${runs[@]}"; do
    logs+=("$build/$name.run$run.log")
    vvp -n "$build/$image.vvp" $(cat "$build/$name.plusargs") $(run_plusargs "$run") \
      > "$build/$name.run$run.log" 2>&1 &
    pids+=($!)
  done
  for index in "${!pids[@]}"; do
    wait "${pids[$index]}" || status=1
    grep "^scan_shift: FAIL\|^scan_shift: [0-9]* chains" "${logs[$index]}" | sed "s/^/$name: run ${runs[$index]}: /"
  done
  echo "$name: simulated ${#runs[@]} runs in $((SECONDS - start)) s"
  [ ${#runs[@]} -eq ${#groups[@]} ] && complete=--complete
  python3 "$chains" report $complete "${logs[@]}" | sed "s/^/$name: /"
  [ "${PIPESTATUS[0]}" -eq 0 ] || status=1
  return $status
}

if [ $selftest -eq 0 ]; then
  start=$SECONDS
  echo "netlist $netlist"
  echo "order $order"
  compile shift "$netlist"
  if check shift shift "$netlist" "$order" 0 1 2 3; then
    echo "scan_shift: 1 passed, 0 failed in $((SECONDS - start)) s"
    exit 0
  fi
  echo "scan_shift: 0 passed, 1 failed in $((SECONDS - start)) s"
  exit 1
fi

# self-test on bad inputs, each of which must fail
# A case is caught when the runner fails and the failing chain shows where
# the case says: in the simulation (sim), in the structural trace (trace) or
# in the reading of the order file (order). With a chain left out of the
# order the testbench stops at once.
start=$SECONDS
compile shift "$netlist" || exit 1
python3 "$chains" break --netlist "$netlist" --chain 3 --position 1000 \
  --out "$build/netlist_skip.v" || exit 1
python3 "$chains" break --netlist "$netlist" --chain 7 --position 40 --tie \
  --out "$build/netlist_tied.v" || exit 1
python3 "$chains" drop-flop --order "$order" --chain 6 --position 400 \
  --out "$build/order_short.txt" || exit 1
python3 "$chains" move-chain --order "$order" --chain 7 --clock ref_clk \
  --out "$build/order_clock.txt" || exit 1
python3 "$chains" swap-flops --order "$order" --chain 2 --position 700 \
  --out "$build/order_swap.txt" || exit 1
python3 "$chains" drop-chain --order "$order" --chain 5 \
  --out "$build/order_no_chain.txt" || exit 1
sed '0,/^flop /s/^\(flop [^ ]*\) .*/\1/' "$order" > "$build/order_garbled.txt"
compile skip "$build/netlist_skip.v" || exit 1
compile tied "$build/netlist_tied.v" || exit 1

cases=(skip tied short clock swap no_chain garbled no_order no_netlist)
declare -A evidence=([skip]="sim 3" [tied]="sim 7" [short]="sim 6" [clock]="sim 7" [swap]="trace 2"
  [no_chain]="sim 5" [garbled]="order 4" [no_order]="" [no_netlist]="")
run_case() {
  case $1 in
    skip) check skip skip "$build/netlist_skip.v" "$order" 1 ;;
    tied) check tied tied "$build/netlist_tied.v" "$order" 3 ;;
    short) check short shift "$netlist" "$build/order_short.txt" 3 ;;
    clock) check clock shift "$netlist" "$build/order_clock.txt" 3 ;;
    swap) check swap shift "$netlist" "$build/order_swap.txt" 3 ;;
    no_chain) check no_chain shift "$netlist" "$build/order_no_chain.txt" 2 ;;
    garbled) check garbled shift "$netlist" "$build/order_garbled.txt" 3 ;;
    no_order) check no_order shift "$netlist" "$build/missing_order.txt" 0 ;;
    no_netlist) check no_netlist shift "$build/missing.v" "$order" 0 ;;
  esac
}

# five simulations at once, then the cases that stop at once
declare -A pids statuses
for case in skip tied short clock swap; do
  run_case "$case" > "$build/selftest_$case.out" 2>&1 &
  pids[$case]=$!
done
for case in skip tied short clock swap; do
  wait "${pids[$case]}"
  statuses[$case]=$?
done
for case in no_chain garbled no_order no_netlist; do
  run_case "$case" > "$build/selftest_$case.out" 2>&1
  statuses[$case]=$?
done

# where each case must show
shown() {
  local case=$1 kind where
  read -r kind where <<< "${evidence[$case]}"
  case $kind in
    sim) grep -q "^scan_shift: chain=$where .* result=FAIL$\|^scan_shift: FAIL chain $where " "$build/$case".run*.log ;;
    trace) grep -q "^trace: FAIL chain $where " "$build/$case.trace.log" ;;
    order) grep -q "^$build/order_$case.txt:$where: " "$build/$case.trace.log" ;;
    *) true ;;
  esac
}

passed=0
failed=0
for case in "${cases[@]}"; do
  cat "$build/selftest_$case.out"
  if [ "${statuses[$case]}" -eq 0 ]; then
    echo "$case: the check passed on a bad input"
    failed=$((failed + 1))
  elif ! shown "$case"; then
    echo "$case: the runner failed, but not as expected (${evidence[$case]})"
    failed=$((failed + 1))
  else
    echo "$case: the check failed as it must"
    passed=$((passed + 1))
  fi
done
echo "scan_shift selftest: $passed passed, $failed failed in $((SECONDS - start)) s"
[ $failed -eq 0 ]
