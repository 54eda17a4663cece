# Routing stage

set input_db $::env(FLOW_OUT)/4_cts.odb
source flow/common/load.tcl
source flow/common/report.tcl
set clock_tree_built 1
read_sdc [lindex $sdc_files 0]

# Apply level routing settings
if {[file exists flow/$level/route.tcl]} {
  source flow/$level/route.tcl
}

# Route globally
# The router stops with GRT-0116 on any overflow, after it writes the
# congestion report.
set start [clock seconds]
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
if {[info exists route_layer_adjustments]} {
  dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
if {[catch {global_route -guide_file $out/5_route.guide \
    -congestion_report_file $out/5_route_congestion.rpt -verbose} message]} {
  puts "route: global route overflows, see $out/5_route_congestion.rpt"
  error $message
}
puts "route: global route done in [expr {[clock seconds] - $start}] s, no overflow"

# Time the global routes
estimate_parasitics -global_routing
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "route: global route worst setup slack %.1f ps, hold slack %.1f ps" $setup_slack $hold_slack]

# Repair slew and cap with margins
# The placement estimate left 268 pins up to 30 ps over the slew limit at SS,
# and a 20% margin still left 2 pins 5 ps over at FF.
repair_design -slew_margin 30 -cap_margin 20
estimate_parasitics -global_routing
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]

# Repair timing on the global routes
# Setup is repaired to a 10 ps margin, because detailed routing took back up
# to 7 ps of global-route slack on the lane. Each round routes the design
# again in full, because incremental global routing lost count of edge usage
# here (GRT-0228). The second round recovers what the new routes cost.
if {![info exists route_repair_rounds]} {
  set route_repair_rounds 2
}
if {![info exists hold_margin]} {
  set hold_margin 10
}
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  if {$setup_slack >= 0 && $hold_slack >= 0} {
    break
  }
  repair_timing -setup -setup_margin 10 -repair_tns 100
  if {[info exists hold_delay_cells]} {
    unset_dont_use $hold_delay_cells
  }
  repair_timing -hold -hold_margin $hold_margin
  if {[info exists hold_delay_cells]} {
    set_dont_use $hold_delay_cells
  }
  detailed_placement
  global_route -guide_file $out/5_route.guide -congestion_report_file $out/5_route_congestion_repair.rpt
  estimate_parasitics -global_routing
  set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "route: after repair round %d worst setup slack %.1f ps, hold slack %.1f ps" $round $setup_slack $hold_slack]
}

# Repair hold once more
# In run top-route-seventh the last routes left two scan inputs in the strip
# at -12.5 ps of hold at FF, and the stage stopped before detailed routing.
# A hold buffer on a scan input costs its path no setup that matters.
if {$hold_slack < 0} {
  if {[info exists hold_delay_cells]} {
    unset_dont_use $hold_delay_cells
  }
  repair_timing -hold -hold_margin $hold_margin
  if {[info exists hold_delay_cells]} {
    set_dont_use $hold_delay_cells
  }
  detailed_placement
  global_route -guide_file $out/5_route.guide -congestion_report_file $out/5_route_congestion_repair.rpt
  estimate_parasitics -global_routing
  set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "route: after hold repair worst setup slack %.1f ps, hold slack %.1f ps" $setup_slack $hold_slack]
}

# Stop if timing is far from met
# The -25 ps floor is about what detailed routing has given back on this kit.
if {![info exists route_setup_floor]} {
  set route_setup_floor -25
}
if {$setup_slack < $route_setup_floor || $hold_slack < -5} {
  error "route: timing too far from met for detailed routing"
}

# Connect supplies of new cells
global_connect

# Route in detail
set start [clock seconds]
set route_options {}
if {[info exists route_passes]} {
  lappend route_options -droute_end_iter $route_passes
}
detailed_route -output_drc $out/5_route_drc.rpt -verbose 1 {*}$route_options
set markers 0
if {[file exists $out/5_route_drc.rpt]} {
  set handle [open $out/5_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
puts "route: detailed route done in [expr {[clock seconds] - $start}] s, $markers DRC markers"

# Check antennas
check_antennas -report_file $out/5_route_antenna.rpt

# Write database and extract
write_db $out/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_route.spef

# Report on extracted parasitics
foreach corner $corners {
  read_spef -corner $corner $out/5_route.spef
}
stage_report 5_route
foreach scene {ss ff} {
  report_clock_latency -scenes $scene >> $out/5_route.rpt
}
