#!/bin/sh
# Runs one OpenROAD stage unless the contents of its inputs are unchanged.
# Usage: run_stage.sh SCRIPT OUTPUT INPUT...
set -e
script=$1
output=$2
shift 2

stage=$(basename "$script" .tcl)
stamp=$output.inputs
log_dir=$(dirname "$output")/logs
mkdir -p "$log_dir"

# The stamp holds a hash of every input and of the settings that reach the stage.
hash=$( (sha256sum "$script" "$@" | cut -c1-64; printf '%s\n' "$SRA_DONT_USE") | sha256sum | cut -c1-64)
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$stage: inputs unchanged, $(basename "$output") kept"
  touch "$output"
  exit 0
fi

rm -f "$stamp"
echo "$stage: running, log in $log_dir/$stage.log"
if ! openroad -no_init -exit "$script" > "$log_dir/$stage.log" 2>&1; then
  tail -20 "$log_dir/$stage.log"
  echo "$stage: failed"
  exit 1
fi
echo "$hash" > "$stamp"
