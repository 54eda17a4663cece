#!/usr/bin/env bash
# Checks on bad inputs
set -uo pipefail

placed=${1:?give the netlist prefix of the placed lane}
database=${2:?give the database of the placed lane}
out=${CHECK_OUT_DIR:-build/checks/fail}
rm -rf "$out"
mkdir -p "$out"
export CHECK_OUT_DIR=$out

passed=0
failed=0

# Expect a check to refuse an input
# It must exit non-zero and print the expected refusal.
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local log=$out/$name.log
  echo "checks_fail: $name"
  "$@" > "$log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -qE "$pattern" "$log"; then
    echo "checks_fail: pass $name refused it: $(grep -E "$pattern" "$log" | head -1)"
    passed=$((passed + 1))
  else
    echo "checks_fail: FAIL $name (exit $status) did not print '$pattern', log in $log"
    failed=$((failed + 1))
  fi
}

# Set the lane inputs
lane_env=(env CHECK_DESIGN=avg_lane CHECK_MACRO_LIBS= CHECK_NETLISTS="$placed.v"
          CHECK_SPEFS="avg_lane=$placed.spef")

# Add 700 ps of setup uncertainty on core_clk
mkdir -p "$out/sdc"
{ cat constraints/avg_lane_func.sdc; echo 'set_clock_uncertainty -setup 700 [get_clocks core_clk]'; } > "$out/sdc/avg_lane_func.sdc"
expect_failure flat_timing "^flat_timing: FAIL func SS setup: WNS -" \
  "${lane_env[@]}" CHECK_CLOCKS=ideal CHECK_SDC_DIR="$out/sdc" checks/run_sta.sh flat_timing header func:SS

# Drop one loaded net from the parasitics
awk '/^\*D_NET/ && !cut {skip = 1; cut = 1} !skip {print} /^\*END/ {skip = 0}' "$placed.spef" > "$out/net_cut.spef"
expect_failure flat_parasitics "^flat_timing: FAIL func SS parasitics: 1 files read, 1 drivers without" \
  "${lane_env[@]}" CHECK_SPEFS="avg_lane=$out/net_cut.spef" CHECK_CLOCKS=ideal checks/run_sta.sh flat_timing header func:SS

# Strip the lane's crossing exceptions
mkdir -p "$out/sdc_no_lane_exceptions"
cp constraints/avg_top_func.sdc "$out/sdc_no_lane_exceptions/"
grep -vE '^set_(false_path|max_delay) .*-from \[get_clocks' constraints/avg_lane_func.sdc \
  > "$out/sdc_no_lane_exceptions/avg_lane_func.sdc"
expect_failure flat_exceptions "^flat_timing: FAIL func SS hold: WNS -" \
  env CHECK_DESIGN=avg_top CHECK_NETLISTS="${CHECK_TOP_NETLISTS:-}" CHECK_SPEFS="${CHECK_TOP_SPEFS:-}" \
  CHECK_MACRO_LIBS="${CHECK_TOP_MACRO_LIBS:-}" CHECK_SDC_DIR="$out/sdc_no_lane_exceptions" \
  checks/run_sta.sh flat_timing header func:SS

# Time a lane without its clock tree
expect_failure clock_insertion "^clock_insertion: FAIL insertion at most" \
  "${lane_env[@]}" checks/run_sta.sh clock_insertion header func:SS
expect_failure clock_skew "^clock_insertion: FAIL skew [0-9.]+ ps at 5% OCV with the common path credit removed" \
  "${lane_env[@]}" checks/run_sta.sh clock_insertion header func:SS

# Cut rx_data[0] off its capture flop
sed '0,/(rx_data\[0\])/s//(1'"'"'b0)/' "$placed.v" > "$out/capture_cut.v"
expect_failure lane_table "^lane_table: FAIL lane 0 at SS: 12 capture flops" \
  "${lane_env[@]}" CHECK_NETLISTS="$out/capture_cut.v" checks/run_sta.sh lane_table header func:SS

# Tie one flop's scan enable low
sed '0,/\.SE([^)]*)/s//.SE(1'"'"'b0)/' "$placed.v" > "$out/scan_enable_cut.v"
expect_failure scan_shift "^scan_shift: FAIL chain 0: [0-9]+ of [0-9]+ bits wrong" \
  env CHECK_MACRO_LIBS= checks/scan_shift.sh avg_lane="$out/scan_enable_cut.v"

# Leave lane_valid out of reset
sed -e '/lane_valid <= 1'"'"'b0;/d' -e 's/lane_valid <= filtered_valid;/if (filtered_valid) lane_valid <= 1'"'"'b1;/' \
  rtl/avg_lane.sv > "$out/avg_lane.sv"
rtl=$(jq -r '.files[]' designs/avg_lane.json | sed "s|^rtl/avg_lane.sv$|$out/avg_lane.sv|" | paste -sd,)
expect_failure reset_x "^reset_x: FAIL lane_valid unknown" checks/reset_x.sh avg_lane="$rtl"

# Turn every RVT cell into SLVT
sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' "$placed.v" > "$out/all_slvt.v"
expect_failure slvt_share "^slvt_share: FAIL avg_lane: SLVT" \
  tclsh checks/slvt_share.tcl "$out/slvt_share.csv" avg_lane="$out/all_slvt.v"

# Check an unrouted lane's layout
expect_failure layout_check "^layout_check: FAIL [0-9]+ of [0-9]+ signal nets without routing" \
  env CHECK_LEVEL=avg_lane CHECK_DB="$database" CHECK_OUT="$out/layout_check.csv" \
  openroad -no_init -no_splash -exit -threads "${CHECK_THREADS:-2}" checks/layout_check.tcl

# Remove a fifth of a routed lane's cells
echo "checks_fail: writing the test input for layout_utilization from ${CHECK_ROUTED_LANE_DB:-no database}"
env CHECK_DB="${CHECK_ROUTED_LANE_DB:-}" CHECK_BAD_DB="$out/test_input_lane_sparse.odb" \
  openroad -no_init -no_splash -exit -threads "${CHECK_THREADS:-2}" checks/bad_utilization.tcl > "$out/bad_utilization.log" 2>&1
grep "^bad_utilization: " "$out/bad_utilization.log"
utilization=$(sed -n 's/^bad_utilization: expect utilization \([0-9.]*\)%$/\1/p' "$out/bad_utilization.log")
expect_failure layout_utilization "^layout_check: FAIL utilization ${utilization:-unknown}% " \
  env CHECK_LEVEL=avg_lane CHECK_DB="$out/test_input_lane_sparse.odb" CHECK_OUT="$out/layout_utilization.csv" \
  openroad -no_init -no_splash -exit -threads "${CHECK_THREADS:-2}" checks/layout_check.tcl

# Crowd one band window after the tree
# The pattern matches the crowded window's extent, because other windows of
# the present top are over the limit too.
echo "checks_fail: writing the test input for top_density from ${CHECK_TREE_TOP_DB:-no database}"
env CHECK_DB="${CHECK_TREE_TOP_DB:-}" CHECK_BAD_DB="$out/test_input_top_crowded.odb" \
  openroad -no_init -no_splash -exit -threads "${CHECK_THREADS:-2}" checks/bad_density.tcl > "$out/bad_density.log" 2>&1
grep "^bad_density: " "$out/bad_density.log"
window=$(sed -n 's/^bad_density: expect \(x [0-9.]*-[0-9.]*, [0-9.]*-[0-9.]* um\)$/\1/p' "$out/bad_density.log")
expect_failure top_density "^top_density: FAIL band [0-9]+ window [0-9]+ at [0-9.]+% \(${window:-unknown}, " \
  env CHECK_DB="$out/test_input_top_crowded.odb" CHECK_OUT="$out/top_density" \
  openroad -no_init -no_splash -exit -threads "${CHECK_THREADS:-2}" checks/top_density.tcl
expect_failure top_density_lane "^top_density: FAIL .* holds avg_lane, not avg_top" \
  env CHECK_DB="$database" CHECK_OUT="$out/top_density_lane" \
  openroad -no_init -no_splash -exit -threads "${CHECK_THREADS:-2}" checks/top_density.tcl

# Check the unstitched floorplan's chain
expect_failure placed_check "^placed_check: FAIL chain from scan_out does not reach scan_in" \
  env CHECK_LEVEL=avg_lane CHECK_DB="$(dirname "$database")/2_floorplan.odb" \
  openroad -no_init -no_splash -exit -threads "${CHECK_THREADS:-2}" checks/placed_check.tcl

# Name a missing port in the SDC
{ cat constraints/avg_lane_func.sdc; echo 'set_input_delay -clock core_clk 100 [get_ports no_such_port]'; } > "$out/sdc/missing_port.sdc"
expect_failure sdc_check "^sdc_check: FAIL" \
  env CHECK_LEVEL=avg_lane CHECK_DB="$database" CHECK_SDC="$out/sdc/missing_port.sdc" \
  openroad -no_init -no_splash -exit -threads "${CHECK_THREADS:-2}" checks/sdc_check.tcl

# Start scripts without their inputs
expect_failure write_netlist "^write_netlist: FAIL no database" \
  env CHECK_LEVEL=avg_lane CHECK_DB="$out/missing.odb" CHECK_OUT="$out/missing" \
  openroad -no_init -no_splash -exit -threads "${CHECK_THREADS:-2}" checks/write_netlist.tcl
mkdir -p "$out/no_libs"
expect_failure cell_models "cell_models: no Liberty file" \
  env FLOW_LIB_DIR="$out/no_libs" CHECK_CELL_MODELS="$out/cells.v" yosys -q -c checks/cell_models.tcl
expect_failure run_sta "^run_sta: 0 passed, 1 failed" checks/run_sta.sh flat_timing
expect_failure scan_shift_arguments "^scan_shift: 0 passed, 1 failed" checks/scan_shift.sh
expect_failure reset_x_arguments "^reset_x: 0 passed, 1 failed" checks/reset_x.sh

# Report the totals
echo "checks_fail: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
