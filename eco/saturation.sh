#!/usr/bin/env bash
# Saturation ECO from release 1.3's final database to the ECO database
# Usage: eco/saturation.sh START_ODB START_SCAN_ORDER OUT_DIR
# The cells go in first. Each round then routes its nets in the ECO database
# on guides from a scratch session in which every other net is held, checks
# the routing against the start, and times the new paths on extracted
# parasitics.
set -euo pipefail

eco_dir=$(cd "$(dirname "$0")" && pwd)
export ECO_START_ODB=$(realpath "$1")
export ECO_START_SCAN_ORDER=$(realpath "$2")
mkdir -p "$3/logs"
export ECO_DIR=$(realpath "$3")
export SRA_BUILD_DIR=$ECO_DIR
max_rounds=3
max_attempts=2
route_iterations=4

rm -f "$ECO_DIR"/5_3_eco.odb "$ECO_DIR"/7_* "$ECO_DIR"/route_* "$ECO_DIR"/check_* "$ECO_DIR"/routing_open.txt

# run NAME SCRIPT [VARIABLE=VALUE ...]
run() {
  local name=$1 script=$2
  shift 2
  echo "eco: $name, log in $ECO_DIR/logs/$name.log"
  if ! env "$@" openroad -no_init -exit "$script" > "$ECO_DIR/logs/$name.log" 2>&1; then
    grep -h "^held_route:\|^guided_route:\|^Error" "$ECO_DIR/logs/$name.log" || tail -20 "$ECO_DIR/logs/$name.log"
    echo "eco: $name failed"
    return 1
  fi
  grep -h "^eco \|^held_route:\|^guided_route:\|^route_check:" "$ECO_DIR/logs/$name.log" | grep -v "setup .* ps, hold" || true
}

run cells "$eco_dir/saturation.tcl"

input=$ECO_DIR/7_1_eco_cells
for round in $(seq 1 $max_rounds); do
  nets=$ECO_DIR/route_$round.nets
  cp "$input.nets" "$nets"
  routed=$ECO_DIR/7_3_eco_round_${round}_routed

  # Held nets that meet the routed ones, in the router's markers or in the
  # check against the start, are routed too on the next attempt. If no
  # attempt is clean, the one with the fewest new markers goes on, and the
  # markers stay open for sign-off.
  best=0
  best_markers=-1
  for attempt in $(seq 1 $max_attempts); do
    name=${round}_$attempt
    run global_$name "$eco_dir/held_route.tcl" ECO_DEF=$input.def ECO_NETS=$nets \
      ECO_GUIDES=$ECO_DIR/route_$name.guide
    run route_$name "$eco_dir/guided_route.tcl" ECO_ROUND_INPUT=$input.odb ECO_NETS=$nets \
      ECO_GUIDES=$ECO_DIR/route_$name.guide ECO_DRC_REPORT=$ECO_DIR/route_$name.drc \
      ECO_ROUTE_ITERATIONS=$route_iterations ECO_ROUND=$round ECO_ROUND_OUTPUT=${routed}_$attempt.odb
    if ! grep -q "ANT-0002\] Found 0 net violations" "$ECO_DIR/logs/route_$name.log"; then
      echo "eco: the routed nets break the antenna rule in round $round"
      exit 1
    fi
    run check_$name "$eco_dir/route_check.tcl" ECO_CHECK_ODB=${routed}_$attempt.odb ECO_NETS=$nets \
      ECO_CHECK_BOX_OUT=$ECO_DIR/check_$name.box ECO_CHECK_REPORT=$ECO_DIR/check_$name.rpt
    run check_${name}_start "$eco_dir/route_check.tcl" ECO_CHECK_ODB=$ECO_START_ODB \
      ECO_CHECK_BOX_IN=$ECO_DIR/check_$name.box ECO_CHECK_REPORT=$ECO_DIR/check_${name}_start.rpt
    python3 "$eco_dir/new_markers.py" "$ECO_DIR/check_${name}_start.rpt" "$ECO_DIR/check_$name.rpt" \
      "$nets" "$ECO_DIR/check_$name.held" > "$ECO_DIR/logs/markers_$name.log" || true
    tail -1 "$ECO_DIR/logs/markers_$name.log"
    markers=$(tail -1 "$ECO_DIR/logs/markers_$name.log" | awk '/^new_markers:/ {print $2}')
    if [ -z "$markers" ]; then
      echo "eco: the router check of round $round attempt $attempt was not read"
      exit 1
    fi
    if [ $best_markers -lt 0 ] || [ "$markers" -lt $best_markers ]; then
      best=$attempt
      best_markers=$markers
    fi
    if [ "$markers" -eq 0 ]; then
      break
    fi
    sort -u "$ECO_DIR/check_$name.held" > "$ECO_DIR/route_$name.held"
    if [ ! -s "$ECO_DIR/route_$name.held" ]; then
      echo "eco: the markers of round $round attempt $attempt involve no held net"
      break
    fi
    if [ $attempt -lt $max_attempts ]; then
      echo "eco: attempt $attempt of round $round meets held nets: $(tr '\n' ' ' < "$ECO_DIR/route_$name.held")"
      cat "$ECO_DIR/route_$name.held" >> "$nets"
      echo >> "$nets"
    fi
  done
  cp "${routed}_$best.odb" "$routed.odb"
  if [ $best_markers -gt 0 ]; then
    echo "eco: round $round not clean, attempt $best goes on with $best_markers router-check markers that the start lacks"
    echo "round $round attempt $best: $best_markers markers" >> "$ECO_DIR/routing_open.txt"
  else
    echo "eco: round $round routed clean in attempt $best"
  fi

  run timing_$round "$eco_dir/timing_round.tcl" ECO_ROUND_INPUT=$routed.odb ECO_ROUND=$round \
    ECO_SHORT_ENDPOINTS=$routed.short
  if [ ! -s "$routed.short" ]; then
    cp "$routed.odb" "$ECO_DIR/5_3_eco.odb"
    echo "eco: ECO database after $round rounds"
    exit 0
  fi
  input=$ECO_DIR/7_2_eco_round_$round
  run hold_$round "$eco_dir/hold_round.tcl" ECO_ROUND_INPUT=$routed.odb ECO_ROUND=$round \
    ECO_SHORT_ENDPOINTS=$routed.short ECO_ROUND_OUTPUT=$input
done
echo "eco: new paths still short of the hold target after $max_rounds rounds"
exit 1
