#!/usr/bin/env bash
# Four-state simulation of the control outputs after reset
set -uo pipefail

if [ $# -eq 0 ]; then
  echo "reset_x: give one DESIGN=rtl or DESIGN=NETLIST[,NETLIST...] for each run"
  echo "reset_x: 0 passed, 1 failed"
  exit 1
fi
out_dir=${CHECK_OUT_DIR:-build/checks}/reset_x
models=${CHECK_CELL_MODELS:-build/checks/cells.v}
mkdir -p "$out_dir"
figures=$out_dir.csv
echo "design,source,output,result" > "$figures"

passed=0
failed=0
fail() {
  echo "reset_x: FAIL $*"
  failed=$((failed + 1))
}

run=0
for entry in "$@"; do
  run=$((run + 1))
  design=${entry%%=*}
  source=${entry#*=}
  bench=checks/reset_x_${design#avg_}_tb.sv
  log=$out_dir/${run}_$design.log

  # List the RTL or netlist files
  if [ "$source" = rtl ]; then
    manifest=designs/$design.json
    [ -f "$manifest" ] || manifest=design.json
    files=$(jq -r '.files[]' "$manifest") || { fail "$design: cannot read $manifest"; continue; }
  else
    files=${source//,/ }
  fi
  echo "reset_x: $design from $source, log in $log"
  missing=0
  for file in $bench $models $files; do
    if [ ! -f "$file" ]; then
      fail "$design: no file $file"
      missing=1
    fi
  done
  [ "$missing" -eq 0 ] || continue

  # Compile and run the testbench
  # shellcheck disable=SC2086
  if ! iverilog -g2012 -o "$out_dir/${run}_$design.vvp" -s "reset_x_${design#avg_}_tb" \
       "$bench" $files "$models" ${CHECK_SIM_MODELS:-} > "$log" 2>&1; then
    fail "$design from $source does not compile"
    head -5 "$log"
    continue
  fi
  timeout "${CHECK_TIMEOUT:-3600}" vvp -n "$out_dir/${run}_$design.vvp" >> "$log" 2>&1
  status=$?

  # Tally the pass and FAIL lines
  while read -r line; do
    echo "$line"
    result=$(echo "$line" | awk '{print $2}')
    output=$(echo "$line" | awk '{print $3}')
    echo "$design,$source,$output,$result" >> "$figures"
    if [ "$result" = pass ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done < <(grep -E "^reset_x: (pass|FAIL) " "$log")
  if [ "$status" -ne 0 ] || ! grep -q "^reset_x: simulation complete$" "$log"; then
    fail "$design from $source: simulation stopped (exit $status)"
  fi
done

echo "reset_x: figures in $figures"
echo "reset_x: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
