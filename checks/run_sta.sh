#!/usr/bin/env bash
# Sessions of one flat timing check
set -uo pipefail

if [ $# -lt 3 ]; then
  echo "run_sta: give the check's name, its figure header and one MODE:CORNER for each session"
  echo "run_sta: 0 passed, 1 failed"
  exit 1
fi
name=$1
header=$2
shift 2
out=${CHECK_OUT_DIR:-build/checks}/$name
mkdir -p "$out"
rm -f "$out"/*.csv "$out"/*.log "$out"/*.unannotated

passed=0
failed=0
figures=()
for session in "$@"; do
  mode=${session%%:*}
  corner=${session##*:}
  log=$out/${mode}_$corner.log
  figures+=("$out/${mode}_$corner.csv")
  echo "$name: $mode mode at $corner, log in $log"

  # Run one session, which must end with its own count
  CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_OUT=$out/${mode}_$corner \
    CHECK_SDC=${CHECK_SDC_DIR:-constraints}/${CHECK_DESIGN}_$mode.sdc \
    timeout "${CHECK_TIMEOUT:-3600}" sta -no_init -no_splash -exit -threads "${CHECK_THREADS:-2}" \
    "checks/$name.tcl" > "$log" 2>&1
  status=$?
  grep -E "^$name: (pass|FAIL) " "$log"
  summary=$(grep -E "^$name: session [0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
  if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
    echo "$name: FAIL $mode $corner session stopped (exit $status):"
    grep -E "^Error|^\[ERROR" "$log" | head -5 || tail -3 "$log"
    failed=$((failed + 1))
    continue
  fi
  read -r session_passed session_failed < <(echo "$summary" | sed -E 's/.* ([0-9]+) passed, ([0-9]+) failed/\1 \2/')
  passed=$((passed + session_passed))
  failed=$((failed + session_failed))
done

# Gather the figures
{
  echo "$header"
  for file in "${figures[@]}"; do
    [ -f "$file" ] && cat "$file"
  done
} > "$out.csv"
echo "$name: figures in $out.csv"
echo "$name: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
