# ECO stage

# Choose the mode and databases
# Each mode runs in a session of its own, because OpenSTA cannot replace one
# mode's port delays by another's (it stopped on a delay whose reference pin
# it had dropped).
set eco_mode func
if {[info exists ::env(FLOW_ECO_MODE)]} {
  set eco_mode $::env(FLOW_ECO_MODE)
}
if {$eco_mode ni {func shift}} {
  error "eco: FLOW_ECO_MODE must be func or shift, not $eco_mode"
}
set eco_from 5_route
set eco_to 5_eco
if {[info exists ::env(FLOW_ECO_FROM)]} {
  set eco_from $::env(FLOW_ECO_FROM)
}
if {[info exists ::env(FLOW_ECO_TO)]} {
  set eco_to $::env(FLOW_ECO_TO)
}
set input_db $::env(FLOW_OUT)/$eco_from.odb

# Read the shift SDC first in shift mode
if {$eco_mode eq "shift"} {
  if {[llength $::env(FLOW_SDC)] < 2} {
    error "eco: the shift pass needs the level's shift constraints as its second SDC"
  }
  set ::env(FLOW_SDC) [lreverse $::env(FLOW_SDC)]
}
source flow/common/load.tcl
source flow/common/report.tcl
set block [ord::get_db_block]

# Read the level settings
# The routing settings are read as well, so that the ECO routes as the route
# stage did.
set eco_setup_margin 0
set eco_hold_margin 0
set eco_slew_margin 0
set eco_cap_margin 0
set eco_shift_hold_margin 0
if {[file exists flow/$level/route.tcl]} {
  source flow/$level/route.tcl
}
source flow/$level/eco.tcl

# Override margins for trial runs
if {[info exists ::env(FLOW_ECO_SETUP_MARGIN)]} {
  set eco_setup_margin $::env(FLOW_ECO_SETUP_MARGIN)
}
if {[info exists ::env(FLOW_ECO_HOLD_MARGIN)]} {
  set eco_hold_margin $::env(FLOW_ECO_HOLD_MARGIN)
}

# Read the routed parasitics
# The placement estimate is made first, so that the repairs can estimate the
# nets that they change. The SPEF then replaces it on every net.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $out/$eco_from.spef
}

# Read the SDC on the routed parasitics
# Its port budgets take as reference the register nearest the mean clock
# arrival, chosen when it is read. Read before the parasitics, the choice was
# made on unloaded wires, and the output budgets differed from sign-off's by
# several ps (dma_data[32] at SS: flow 7.8 ps or more, sign-off 0.5 ps, run
# release-1.2).
set clock_tree_built 1
read_sdc [lindex $sdc_files 0]

# Hold or free the scan controls
# Setup, slew and capacitance are judged with the scan controls held low, as
# in the functional mode of sign-off. Hold is judged with them free, as in the
# route stage, to cover the shift paths too. The shift constraints time the
# scan controls, and there both procs do nothing.
set scan_ports [get_ports -quiet {scan_en scan_in*}]
proc scan_held {} {
  if {$::eco_mode eq "func"} {
    set_case_analysis 0 $::scan_ports
  }
}
proc scan_free {} {
  if {$::eco_mode eq "func"} {
    unset_case_analysis $::scan_ports
  }
}

# Collect slack and violation counts
proc eco_figures {} {
  set figures [dict create]
  scan_held
  foreach scene {ss ff} {
    set handle [sta::find_scene $scene]
    dict set figures $scene setup [expr {[sta::worst_slack_scene $handle max] * 1e12}]
    dict set figures $scene setup_tns [expr {[sta::total_negative_slack_scene_cmd $handle max] * 1e12}]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures cap [sta::max_capacitance_violation_count]
  scan_free
  foreach scene {ss ff} {
    set handle [sta::find_scene $scene]
    dict set figures $scene hold [expr {[sta::worst_slack_scene $handle min] * 1e12}]
    dict set figures $scene hold_tns [expr {[sta::total_negative_slack_scene_cmd $handle min] * 1e12}]
  }
  scan_held
  return $figures
}

# Print the figures
proc eco_print {when figures} {
  foreach scene {ss ff} {
    puts [format "eco: %s, %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $when $scene \
      [dict get $figures $scene setup] [dict get $figures $scene setup_tns] \
      [dict get $figures $scene hold] [dict get $figures $scene hold_tns]]
  }
  puts [format "eco: %s, %d slew and %d capacitance violations" $when \
    [dict get $figures slew] [dict get $figures cap]]
}

# Measure the routed database
set before [eco_figures]
eco_print "routed" $before
set setup_worst [expr {min([dict get $before ss setup], [dict get $before ff setup])}]
set hold_worst [expr {min([dict get $before ss hold], [dict get $before ff hold])}]
if {$eco_mode eq "func"} {
  set repair_setup [expr {$setup_worst < $eco_setup_margin}]
  set repair_hold [expr {$hold_worst < $eco_hold_margin}]
  set repair_design [expr {[dict get $before slew] + [dict get $before cap] > 0}]
} else {
  # Setup, slew and load are left to the functional pass, because shift mode
  # has a 10 ns period on the same nets.
  set eco_hold_margin $eco_shift_hold_margin
  set repair_setup 0
  set repair_hold [expr {$hold_worst < $eco_hold_margin}]
  set repair_design 0
}
puts "eco: $eco_mode mode pass, from $eco_from to $eco_to"

# Copy the database through unchanged
proc pass_through {reason} {
  global out eco_from eco_to eco_mode
  stage_report $eco_to
  set handle [open $out/$eco_to.rpt a]
  puts $handle "\nECO, $eco_mode mode: $reason, $eco_from.odb copied through"
  close $handle
  file copy -force $out/$eco_from.spef $out/$eco_to.spef
  file copy -force $out/$eco_from.odb $out/$eco_to.odb
  puts "eco: $reason, $eco_from.odb copied through to $eco_to.odb"
  exit 0
}

# Skip the ECO when nothing needs repair
# A level whose ECO settings edit the database sets eco_always_edit to run
# the functional pass anyway.
set level_edits [expr {$eco_mode eq "func" && [info exists eco_always_edit] && $eco_always_edit}]
if {!($repair_setup || $repair_hold || $repair_design || $level_edits)} {
  pass_through "nothing under the margins (setup $eco_setup_margin ps, hold $eco_hold_margin ps)"
}

# Check the routed placement
# An overlap left by an earlier stage would otherwise stop the ECO only after
# its repair, where it looks like a fault of the ECO.
check_placement -verbose

# List the pins of a net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Test for a signal net
proc signal_net {net} {
  expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

# Record cells and net pins
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
set routed_before 0
foreach net [$block getNets] {
  if {[signal_net $net]} {
    dict set pins_before [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} {
      incr routed_before
    }
  }
}
puts "eco: [dict size $pins_before] signal nets, $routed_before routed"

# Start incremental routing
remove_fillers
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
if {[info exists route_layer_adjustments]} {
  dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -start_incremental

# Hold the nets into dont_touch cells
# repair_timing -hold skips a dont_touch load but still tries to buffer its
# net, and stops with RSZ-3009 when no other load fails. These nets are held
# through every repair, which also keeps the input wires of fixed cells.
set held_nets {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
}
puts "eco: [llength $held_nets] nets into dont_touch cells held"

# Repair design and timing
# The scan controls are freed for repair_design, because it skips nets under
# case analysis and would miss the scan enable tree.
if {$repair_design} {
  scan_free
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  scan_held
}
if {$repair_setup} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
}
if {$repair_hold} {
  scan_free
  if {[info exists hold_delay_cells]} {
    unset_dont_use $hold_delay_cells
  }
  repair_timing -hold -hold_margin $eco_hold_margin
  if {[info exists hold_delay_cells]} {
    set_dont_use $hold_delay_cells
  }
  scan_held
}

# Release the held nets
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Legalize only the changed cells
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the changed cells
set changed [dict create]
set counts [dict create added 0 resized 0 moved 0 removed 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict incr counts added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    dict incr counts resized
  } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    dict incr counts moved
  } else {
    continue
  }
  dict set changed $name 1
}
dict for {name cell} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    dict incr counts removed
  }
}
puts [format "eco: cells added %d, resized %d, moved %d, removed %d" \
  [dict get $counts added] [dict get $counts resized] [dict get $counts moved] [dict get $counts removed]]

# Stop if no cell changed
# The slew count includes pins that repair_design ignores, and an idle
# detailed route still costs a full pass over the die.
if {[tcl::mathop::+ {*}[dict values $counts]] == 0} {
  pass_through "the repairs changed no cell"
}

# Unroute the changed nets
set touched_nets 0
set unrouted 0
foreach net [$block getNets] {
  if {![signal_net $net]} {
    continue
  }
  set pins [net_pins $net]
  set touched [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins}]
  foreach pin $pins {
    if {[dict exists $changed [file dirname $pin]]} {
      set touched 1
      break
    }
  }
  if {!$touched} {
    continue
  }
  incr touched_nets
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
set routed_after 0
foreach net [$block getNets] {
  if {[signal_net $net] && [$net getWire] ne "NULL"} {
    incr routed_after
  }
}
puts "eco: $touched_nets nets changed, $unrouted of them still routed and now unrouted, $routed_after nets keep their wires"

# Finish global routing
global_route -end_incremental -congestion_report_file $out/${eco_to}_congestion.rpt
global_connect

# Clear the clock NDRs if asked
# Read back from the database, the router judges the clock wires of the route
# stage at the rules' double spacing and finds them too close to the rails at
# their pins, where the route stage had passed them. The deck knows only the
# default rules, which wires drawn at double spacing also meet.
if {[info exists eco_clear_ndr] && $eco_clear_ndr} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "eco: non-default rules taken off $cleared nets"
}

# Route in detail
# The router can stop with DRT-1231 on a pin without an access point, on a
# net that the repair did not touch. The nets of the pins that it names
# ("for PIN (" or "Pin PIN does not have access point") are unrouted and the
# route is run again. After a second such stop every signal net is unrouted,
# keeping the guides, and a third is an error.
set route_options {}
if {[info exists route_passes]} {
  lappend route_options -droute_end_iter $route_passes
}

# Unroute signal nets
proc unroute_signal_nets {nets} {
  set count 0
  foreach net [lsort -unique $nets] {
    if {[signal_net $net] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Route, retrying on DRT-1231
proc eco_detailed_route {name} {
  global out eco_to block route_options
  for {set attempt 1} {1} {incr attempt} {
    file delete $out/${eco_to}_drt.log
    set command [list detailed_route -output_drc $out/${eco_to}_drc.rpt -verbose 1 {*}$route_options]
    if {![catch {tee -file $out/${eco_to}_drt.log $command} message]} {
      break
    }
    set handle [open $out/${eco_to}_drt.log]
    set text [read $handle]
    set pins [concat [regexp -all -inline {DRT-1231\][^\n]* for (\S+) \(} $text] \
      [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]]
    close $handle
    if {$pins eq "" || $attempt > 2} {
      error $message
    }
    set nets {}
    foreach {line pin} $pins {
      set inst [$block findInst [file dirname $pin]]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [file tail $pin]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
    if {$attempt > 1 || $nets eq ""} {
      set nets [$block getNets]
    }
    set count [unroute_signal_nets $nets]
    puts "eco: $name detailed route stopped on DRT-1231, $count more nets unrouted, routing again"
  }
  set markers 0
  if {[file exists $out/${eco_to}_drc.rpt]} {
    set handle [open $out/${eco_to}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
  }
  return $markers
}

# Run the incremental route
set start [clock seconds]
set markers [eco_detailed_route incremental]
puts "eco: incremental detailed route done in [expr {[clock seconds] - $start}] s, $markers DRC markers"

# Reroute the die after markers
# In run top-route-seventh the incremental route stuck at 102 markers from
# its third pass to its 24th. They were shorts between the new buffers' nets
# and the readout's write words in the strip, which it could not rip up.
# Every signal net is then unrouted and the die is routed globally and in
# detail again, as in the route stage.
if {$markers > 0 && ![info exists route_passes]} {
  file copy -force $out/${eco_to}_drc.rpt $out/${eco_to}_drc_incremental.rpt
  set count [unroute_signal_nets [$block getNets]]
  puts "eco: $count signal nets unrouted after $markers markers, routing the die again"
  set start [clock seconds]
  global_route -guide_file $out/${eco_to}.guide -congestion_report_file $out/${eco_to}_congestion_full.rpt
  set markers [eco_detailed_route full]
  puts "eco: full detailed route done in [expr {[clock seconds] - $start}] s, $markers DRC markers"
}

# Require a clean route
# A level that limits its detailed passes keeps the markers of the route
# stage, and those are left to sign-off.
if {$markers > 0} {
  if {![info exists route_passes]} {
    error "eco: detailed route left $markers DRC markers, see $out/${eco_to}_drc.rpt"
  }
  puts "eco: $markers DRC markers left, as the level stops routing after pass [expr {$route_passes + 1}]"
}

# Check antennas
check_antennas -report_file $out/${eco_to}_antenna.rpt

# Write database and extract
write_db $out/$eco_to.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$eco_to.spef

# Measure on extracted parasitics
foreach corner $corners {
  read_spef -corner $corner $out/$eco_to.spef
}
set after [eco_figures]
eco_print "after ECO" $after
stage_report $eco_to

# Write the before-and-after table
set handle [open $out/$eco_to.rpt a]
puts $handle "\nECO, $eco_mode mode, on extracted parasitics (functional: setup with scan held, hold with scan free), ps"
puts $handle [format "  %-16s %10s %10s" "" routed "after ECO"]
foreach scene {ss ff} {
  foreach {key label} {setup "setup WNS" setup_tns "setup TNS" hold "hold WNS" hold_tns "hold TNS"} {
    puts $handle [format "  %-16s %10.1f %10.1f" "$scene $label" [dict get $before $scene $key] [dict get $after $scene $key]]
  }
}
puts $handle [format "  %-16s %10d %10d" "slew violations" [dict get $before slew] [dict get $after slew]]
puts $handle [format "  %-16s %10d %10d" "cap violations" [dict get $before cap] [dict get $after cap]]
puts $handle [format "Cells added %d, resized %d, moved %d, removed %d; %d nets changed; %d DRC markers" \
  [dict get $counts added] [dict get $counts resized] [dict get $counts moved] [dict get $counts removed] $touched_nets $markers]
close $handle
