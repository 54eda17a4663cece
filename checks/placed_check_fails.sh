#!/bin/bash
# Placed check on a bad input
set -o pipefail

db=${1:-build/avg_lane/3_place.odb}
bad=build/checks/bad_pin_side.odb
log=build/checks/placed_check_bad.log
mkdir -p build/checks

# Move rx_fclk to the north edge of a copy
echo "placed_check_fails: moving rx_fclk to the north edge of a copy of $db"
CHECK_DB=$db CHECK_BAD_DB=$bad openroad -no_init -no_splash -exit checks/bad_pin_side.tcl > build/checks/bad_pin_side.log 2>&1 || {
  echo "placed_check_fails: could not write the bad database"
  exit 1
}

# Expect the check to fail on the pin
echo "placed_check_fails: running the placed check on it"
if CHECK_LEVEL=avg_lane CHECK_DB=$bad openroad -no_init -no_splash -exit checks/placed_check.tcl > $log 2>&1; then
  echo "placed_check_fails: FAIL the check passed a lane with rx_fclk on the north edge"
  exit 1
fi
if ! grep -q "FAIL pin rx_fclk on {north}, not south" $log; then
  echo "placed_check_fails: FAIL the check failed without naming the misplaced pin"
  tail -5 $log
  exit 1
fi
echo "placed_check_fails: the check failed as it must: $(grep 'FAIL pin rx_fclk' $log)"
echo "placed_check_fails: 1 passed, 0 failed"
