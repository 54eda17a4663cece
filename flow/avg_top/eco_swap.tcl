# avg_top threshold swap on the routed top

# Load the routed database
set eco_from $::env(FLOW_ECO_FROM)
set eco_to $::env(FLOW_ECO_TO)
set input_db $::env(FLOW_OUT)/$eco_from.odb
source flow/common/load.tcl
source flow/common/report.tcl
set clock_tree_built 1
read_sdc [lindex $sdc_files 0]
set block [ord::get_db_block]
set db [ord::get_db]

# Set the margin and round limit
set swap_margin 5.0
set swap_rounds 20

# Read the routed parasitics at each corner
proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::out/$::eco_from.spef
  }
}
read_parasitics

# Get the worst slack at a corner in ps
proc worst {scene kind} {
  expr {[sta::worst_slack_scene [sta::find_scene $scene] $kind] * 1e12}
}

# Measure setup and hold as the ECO does
# Setup is timed with the scan controls held at 0 and hold with them free.
set scan_ports [get_ports {scan_en scan_in*}]
proc figures {} {
  set_case_analysis 0 $::scan_ports
  set figures [list [worst ss max] [worst ff max]]
  unset_case_analysis $::scan_ports
  lappend figures [worst ss min] [worst ff min]
  set_case_analysis 0 $::scan_ports
  return $figures
}
set before [figures]
puts [format "eco_swap: routed, setup %.1f ps at SS and %.1f ps at FF, hold %.1f ps at SS and %.1f ps at FF" {*}$before]

# Find a cell's SLVT twin
proc slvt_twin {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    return ""
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC|TAPCELL|FILLER|DECAP)} $name]} {
    return ""
  }
  if {![regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL twin]} {
    return ""
  }
  set twin_master [$::db findMaster $twin]
  if {$twin_master eq "NULL" || [$twin_master getWidth] != [$master getWidth]} {
    return ""
  }
  return $twin_master
}

# Swap cells on failing paths to SLVT, worst first
# SLVT cells share the pins and outline of their LVT and RVT twins, so every
# wire stays and the routed extraction stays valid. The functional repair
# cannot do this, because its estimate of the nets it changes left a repair
# at +0.5 ps that read -37.2 ps once routed (run release-1.0).
set swapped {}
set_case_analysis 0 $scan_ports
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set wns [worst ss max]
  if {$wns >= $swap_margin} {
    break
  }
  set ends [find_timing_paths -path_delay max -slack_max $swap_margin -sort_by_slack \
    -group_path_count 200 -endpoint_path_count 1]
  set count 0
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set twin [slvt_twin $inst]
        if {$twin ne ""} {
          lappend swapped [list [$inst getName] [[$inst getMaster] getName] [$twin getName]]
          $inst swapMaster $twin
          incr count
        }
      }
    }
  }
  puts [format "eco_swap: round %d, setup %.1f ps at SS on %d paths under %.0f ps, %d cells swapped" \
    $round $wns [llength $ends] $swap_margin $count]
  if {!$count} {
    break
  }
}

# Measure again on fresh parasitics
read_parasitics
set after [figures]
puts [format "eco_swap: after %d swaps, setup %.1f ps at SS and %.1f ps at FF, hold %.1f ps at SS and %.1f ps at FF" \
  [llength $swapped] {*}$after]
if {[lindex $after 3] < 0 && [lindex $after 3] < [lindex $before 3]} {
  error "eco_swap: the swaps broke hold at FF ([format %.1f [lindex $after 3]] ps)"
}

# Write the database and copy the parasitics
# The wires are unchanged, so the routed SPEF still holds.
write_db $out/$eco_to.odb
file copy -force $out/$eco_from.spef $out/$eco_to.spef
stage_report $eco_to
set handle [open $out/$eco_to.rpt a]
puts $handle "\nThreshold swap on the routed parasitics, ps"
puts $handle [format "  %-16s %10s %10s" "" routed "after swap"]
foreach label {"ss setup WNS" "ff setup WNS" "ss hold WNS" "ff hold WNS"} value_before $before value_after $after {
  puts $handle [format "  %-16s %10.1f %10.1f" $label $value_before $value_after]
}
puts $handle "Cells swapped to SLVT: [llength $swapped]"
foreach swap $swapped {
  puts $handle "  [join $swap { }]"
}
close $handle
