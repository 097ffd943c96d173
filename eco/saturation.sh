#!/usr/bin/env bash
# Saturation ECO from release 1.3's final database to the ECO database
# Usage: eco/saturation.sh START_ODB START_SCAN_ORDER OUT_DIR
# The cells go in first, then each round routes its nets with every other net
# held and checks the new paths on extracted parasitics.
set -euo pipefail

eco_dir=$(cd "$(dirname "$0")" && pwd)
export ECO_START_ODB=$(realpath "$1")
export ECO_START_SCAN_ORDER=$(realpath "$2")
mkdir -p "$3/logs"
export ECO_DIR=$(realpath "$3")
export SRA_BUILD_DIR=$ECO_DIR
max_rounds=3

rm -f "$ECO_DIR"/5_3_eco.odb "$ECO_DIR"/7_*
run() {
  local name=$1
  shift
  echo "eco: $name, log in $ECO_DIR/logs/$name.log"
  if ! env "$@" openroad -no_init -exit "${script}" > "$ECO_DIR/logs/$name.log" 2>&1; then
    tail -20 "$ECO_DIR/logs/$name.log"
    echo "eco: $name failed"
    exit 1
  fi
  grep -h "^eco \|^held_route:" "$ECO_DIR/logs/$name.log" | grep -v "setup .* ps, hold" || true
}

script=$eco_dir/saturation.tcl
run cells

input=$ECO_DIR/7_1_eco_cells
for round in $(seq 1 $max_rounds); do
  # Held nets that the routed ones meet at a pin are routed too, in up to
  # three attempts.
  cp "$input.nets" "$ECO_DIR/route_$round.nets"
  script=$eco_dir/held_route.tcl
  for attempt in 1 2 3; do
    name=route_${round}_$attempt
    if env ECO_DEF=$input.def ECO_NETS=$ECO_DIR/route_$round.nets ECO_DRC_REPORT=$ECO_DIR/$name.drc \
        ECO_ROUTED_NETS=$ECO_DIR/route_$round.def openroad -no_init -exit "$script" > "$ECO_DIR/logs/$name.log" 2>&1; then
      grep -h "^held_route:" "$ECO_DIR/logs/$name.log" || true
      break
    fi
    grep -h "^held_route:\|Error" "$ECO_DIR/logs/$name.log" || true
    if [ $attempt -eq 3 ] || [ ! -s "$ECO_DIR/$name.drc.held" ]; then
      echo "eco: routing of round $round failed, log in $ECO_DIR/logs/$name.log"
      exit 1
    fi
    echo "eco: attempt $attempt of round $round meets held nets: $(tr '\n' ' ' < "$ECO_DIR/$name.drc.held")"
    cat "$ECO_DIR/$name.drc.held" >> "$ECO_DIR/route_$round.nets"
    echo >> "$ECO_DIR/route_$round.nets"
  done
  if ! grep -q "ANT-0002\] Found 0 net violations" "$ECO_DIR/logs/$name.log"; then
    echo "eco: the routed nets break the antenna rule in round $round"
    exit 1
  fi
  routed=$ECO_DIR/7_3_eco_round_${round}_routed
  script=$eco_dir/splice_round.tcl
  run splice_$round ECO_ROUND_INPUT=$input.odb ECO_ROUTED_NETS=$ECO_DIR/route_$round.def ECO_ROUND=$round \
    ECO_ROUND_OUTPUT=$routed.odb
  script=$eco_dir/timing_round.tcl
  run timing_$round ECO_ROUND_INPUT=$routed.odb ECO_ROUND=$round ECO_SHORT_ENDPOINTS=$routed.short
  if [ ! -s "$routed.short" ]; then
    cp "$routed.odb" "$ECO_DIR/5_3_eco.odb"
    echo "eco: ECO database after $round rounds"
    exit 0
  fi
  input=$ECO_DIR/7_2_eco_round_$round
  script=$eco_dir/hold_round.tcl
  run hold_$round ECO_ROUND_INPUT=$routed.odb ECO_ROUND=$round ECO_SHORT_ENDPOINTS=$routed.short \
    ECO_ROUND_OUTPUT=$input
done
echo "eco: new paths still short of the hold target after $max_rounds rounds"
exit 1
