#!/bin/bash
# Flow stage runner

set -o pipefail
if [ $# -lt 4 ]; then
  echo "usage: stage.sh OUTPUT LOG INPUT... -- COMMAND..." >&2
  exit 2
fi

output=$1
log=$2
shift 2

# Take the output's lock, so that two runs of one stage in the same build
# directory follow each other and the second finds the first's result
mkdir -p "$(dirname "$output")"
exec 9>"$output.lock"
flock 9
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

# Hash the command and the inputs' content. The stage is skipped when the
# hash equals the one that its last successful run left in OUTPUT.hash.
# Whole-line comments and blank lines of Tcl and SDC files are left out, so
# that an edit to comments alone does not rebuild the design.
for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "stage: missing input $input for $output" >&2
    exit 1
  fi
done
content() {
  case "$1" in
    *.tcl|*.sdc) sed -e '/^[[:space:]]*#/d' -e '/^[[:space:]]*$/d' "$1" ;;
    *) cat "$1" ;;
  esac
}
hash=$( { printf '%s\n' "$*"; for input in "${inputs[@]}"; do printf '%s\n' "$input"; content "$input"; done; } | sha256sum | cut -d' ' -f1)

if [ -f "$output" ] && [ -f "$output.hash" ] && [ "$(cat "$output.hash")" = "$hash" ]; then
  echo "stage: $output is up to date"
  exit 0
fi

# Run the stage and keep its log
mkdir -p "$(dirname "$output")" "$(dirname "$log")"
rm -f "$output.hash"
echo "stage: building $output (log in $log)"
start=$(date +%s)
"$@" 2>&1 | tee "$log" | grep --line-buffered -E '^(stage|synth|scan_|floorplan|place|route|eco|final|views|report|\[ERROR|ERROR)'
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] || [ ! -f "$output" ]; then
  echo "stage: $output failed (status $status), last lines of $log:" >&2
  tail -n 20 "$log" >&2
  exit 1
fi
echo "$hash" > "$output.hash"
echo "stage: $output done in $(( $(date +%s) - start )) s"
