#!/usr/bin/env bash
# Scan shift through every chain
set -uo pipefail

if [ $# -eq 0 ]; then
  echo "scan_shift: give one DESIGN=NETLIST[,NETLIST...] for each level"
  echo "scan_shift: 0 passed, 1 failed"
  exit 1
fi
out_dir=${CHECK_OUT_DIR:-build/checks}/scan_shift
models=${CHECK_CELL_MODELS:-build/checks/cells.v}
mkdir -p "$out_dir"
rm -f "$out_dir"/*.csv

passed=0
failed=0
fail() {
  echo "scan_shift: FAIL $*"
  failed=$((failed + 1))
}

# Count the pass and FAIL lines of a log
tally() {
  local log=$1
  grep -E "^scan_shift: (pass|FAIL) " "$log"
  passed=$((passed + $(grep -cE "^scan_shift: pass " "$log")))
  failed=$((failed + $(grep -cE "^scan_shift: FAIL " "$log")))
}

for level in "$@"; do
  design=${level%%=*}
  netlists=${level#*=}
  netlists=${netlists//,/ }
  out=$out_dir/$design
  mkdir -p "$out"
  rm -f "$out"/*
  echo "scan_shift: $design from $netlists"

  # Trace the chains and write the testbench
  CHECK_DESIGN=$design CHECK_NETLISTS="$netlists" CHECK_OUT=$out \
    timeout "${CHECK_TIMEOUT:-3600}" sta -no_init -no_splash -exit checks/scan_chains.tcl > "$out/trace.log" 2>&1
  status=$?
  tally "$out/trace.log"
  if ! grep -qE "^scan_shift: session [0-9]+ passed, [0-9]+ failed$" "$out/trace.log"; then
    fail "$design chain trace stopped (exit $status, log $out/trace.log)"
    grep -E "^Error" "$out/trace.log" | head -3
    continue
  fi
  if [ "$status" -ne 0 ]; then
    echo "scan_shift: $design not simulated, since a chain did not trace"
    continue
  fi
  cat "$out/chains.csv" >> "$out_dir/chains.csv"

  # Simulate the shift on the cell models
  if [ ! -f "$models" ]; then
    fail "$design: no cell models $models"
    continue
  fi
  echo "scan_shift: $design simulating, log in $out/sim.log"
  # shellcheck disable=SC2086
  if ! iverilog -g2012 -o "$out/sim.vvp" -s scan_shift_tb "$out/scan_shift_tb.sv" "$models" \
       ${CHECK_SIM_MODELS:-} $netlists > "$out/compile.log" 2>&1; then
    fail "$design testbench does not compile (log $out/compile.log)"
    head -5 "$out/compile.log"
    continue
  fi
  # The top's shift through about 3,200 flops a chain takes over an hour in Icarus
  # on this machine (3,785 s in run release-1.6), so its time-out is two hours.
  timeout "${CHECK_SIM_TIMEOUT:-7200}" vvp -n "$out/sim.vvp" 2>&1 | tee "$out/sim.log" | grep --line-buffered "^scan_shift: cycle"
  status=${PIPESTATUS[0]}
  tally "$out/sim.log"
  if [ "$status" -ne 0 ] || ! grep -q "^scan_shift: simulation complete$" "$out/sim.log"; then
    fail "$design simulation stopped (exit $status, log $out/sim.log)"
  fi
done

echo "scan_shift: chain figures in $out_dir/chains.csv"
echo "scan_shift: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
