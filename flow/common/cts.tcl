# Clock tree stage

set input_db $::env(FLOW_OUT)/3_place.odb
source flow/common/load.tcl

# Build trees and repair timing
if {[file exists flow/$level/clock.tcl]} {
  source flow/$level/clock.tcl
} else {
  # Build LVT buffer trees
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets

  # Read the SDC again with the tree built
  # The clocks are then propagated, and the port budgets count from the
  # measured arrival.
  set clock_tree_built 1
  read_sdc [lindex $sdc_files 0]
  estimate_parasitics -placement

  # Repair setup at SS, then hold at FF
  repair_timing -setup -setup_margin 0 -repair_tns 100
  repair_timing -hold -hold_margin 10
  detailed_placement
}

# Check legality
check_placement -verbose

# Connect supplies of new cells
global_connect

# Write reports and database
estimate_parasitics -placement
source flow/common/report.tcl
stage_report 4_cts
foreach scene {ss ff} {
  report_clock_skew -scenes $scene >> $out/4_cts.rpt
  report_clock_latency -scenes $scene >> $out/4_cts.rpt
}
report_cts -out_file $out/4_cts_tree.rpt
write_db $out/4_cts.odb
