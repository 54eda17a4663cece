# Liberty model check

set level $::env(FLOW_LEVEL)
set corner $::env(HANDOFF_CORNER)
set side $::env(HANDOFF_CHECK_SIDE)
set work $::env(HANDOFF_CHECK_DIR)
file mkdir $work

# Set the arc tolerance in ps
# It covers the interpolation of the model over the load on its outputs.
set tolerance 5.0

# Group the ports by clock
set groups [dict create \
  avg_top {
    {pulse_programmer in {pp_*}}
    {dma_ready in {dma_ready}}
    {dma_outputs out {dma_data* dma_valid dma_last dma_slot*}}
    {ahb_inputs in {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}}
    {ahb_outputs out {hrdata* hreadyout hresp}}
  } \
  avg_lane {
    {register_port in {rst_n cfg_sel cfg_write cfg_addr* cfg_wdata*}}
    {lane_outputs out {lane_i* lane_q* lane_frame lane_valid cfg_rdata*}}
    {converter in {rx_data* rx_frame}}
  }]
set level_groups [dict get $groups $level]

# Add a converter group per lane
if {$level eq "avg_top"} {
  for {set lane 0} {$lane < 8} {incr lane} {
    set names [list "rx_frame\[$lane\]"]
    for {set bit [expr {12 * $lane}]} {$bit < 12 * $lane + 12} {incr bit} {
      lappend names "rx_data\[$bit\]"
    }
    lappend level_groups [list converter_$lane in $names]
  }
}

# Convert to ps
proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Measure the arc of a group
# The arc is taken from the worst path of the group, as write_timing_model
# defines it. That is setup and hold of an input against the clock pin, or the
# arrival at an output after the clock edge at the pin.
proc group_arc {ports direction check} {
  set path_delay [expr {$check eq "setup" ? "max" : "min"}]
  if {$direction eq "in"} {
    set ends [find_timing_paths -from $ports -path_delay $path_delay -sort_by_slack -group_path_count 1]
  } else {
    set ends [find_timing_paths -to $ports -path_delay $path_delay -sort_by_slack -group_path_count 1]
  }
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set clock [get_name [$end target_clk]]
  set path [$end path]
  if {$direction eq "in"} {
    set start [$path start_path]
    set port [get_full_name [$start pin]]
    set data [expr {[ps [$end data_arrival_time]] - [ps [$start arrival]]}]
    set latency [ps [$end target_clk_delay]]
    if {$check eq "setup"} {
      set value [expr {$data - $latency + [ps [$end margin]]}]
    } else {
      set value [expr {$latency - $data + [ps [$end margin]]}]
    }
  } else {
    set port [get_full_name [$end pin]]
    set value [ps [$end data_arrival_time]]
  }
  return [list $clock $port $value]
}

# Measure every group
proc group_rows {groups} {
  set rows {}
  foreach group $groups {
    lassign $group name direction patterns
    set ports [get_ports -quiet $patterns]
    foreach check {setup hold} {
      set arc [group_arc $ports $direction $check]
      if {[llength $arc] == 0} {
        puts "model_check: $name $check: no timed path"
        continue
      }
      lassign $arc clock port value
      puts [format "model_check: %s %s against %s: %.1f ps (%s)" $name $check $clock $value $port]
      dict set rows "$name $check" [list $clock $port $value]
    }
  }
  return $rows
}

# Write arcs to CSV
proc write_rows {rows file} {
  set handle [open $file w]
  puts $handle "group,check,clock,port,value_ps"
  dict for {key row} $rows {
    lassign $key name check
    lassign $row clock port value
    puts $handle [format "%s,%s,%s,%s,%.2f" $name $check $clock $port $value]
  }
  close $handle
}

# Read arcs from CSV
proc read_rows {file} {
  set rows [dict create]
  set handle [open $file]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] name check clock port value
    dict set rows "$name $check" [list $clock $port $value]
  }
  close $handle
  return $rows
}

# Clear every derate
proc clear_derates {} {
  foreach side {-early -late} {
    set_timing_derate $side -cell_delay 1.0
    set_timing_derate $side -net_delay 1.0
  }
  if {[get_lib_cells -quiet */fakeram_256x64] ne ""} {
    set_timing_derate -early -cell_delay 1.0 [get_lib_cells */fakeram_256x64]
    set_timing_derate -late -cell_delay 1.0 [get_lib_cells */fakeram_256x64]
  }
}

# Compare model and level arcs
# Only the arcs named in judged can fail, and the misses are returned.
proc compare {design_rows model_rows what tolerance judged} {
  set failed 0
  dict for {key row} $design_rows {
    lassign $row clock port design
    if {![dict exists $model_rows $key]} {
      puts "model_check: $what FAIL $key: the model has no arc"
      incr failed
      continue
    }
    set value [lindex [dict get $model_rows $key] 2]
    set difference [expr {$value - $design}]
    set verdict [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
    if {$key ni $judged} {
      set verdict shown
    } elseif {$verdict eq "FAIL"} {
      incr failed
    }
    puts [format "model_check: %s %s %-22s level %8.1f ps, model %8.1f ps, difference %6.1f ps" \
      $what $verdict $key $design $value $difference]
  }
  foreach key [dict keys $model_rows] {
    if {![dict exists $design_rows $key]} {
      puts "model_check: $what FAIL $key: an arc that the level's own timing does not have"
      incr failed
    }
  }
  return $failed
}

if {$side eq "design"} {
  # Time the level
  # The level is timed at one corner on extracted parasitics, with the copy of
  # the functional SDC that the views were written from and the scan controls
  # held. Its clock ports have no driving cell, because the arcs count from
  # the clock pins. Sign-off slack is the same either way, since it counts
  # every port budget from the clock arrival at a register.
  set db_file $::env(HANDOFF_DB)
  source flow/handoff/load.tcl
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_CHECK_SDC)
  read_spef [file rootname $db_file].spef
  set rows [group_rows $level_groups]
  write_rows $rows $work/${level}_${corner}_derated.csv

  # Measure again without derates
  # write_timing_model sets every derate aside while it measures, and the
  # arcs of the model are nominal.
  clear_derates
  write_rows [group_rows $level_groups] $work/${level}_${corner}_nominal.csv

  # Write a pass-through chip
  set widths [dict create]
  set directions [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set base $name
    set bit -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
    dict set directions $base [get_property $port direction]
    if {![dict exists $widths $base] || $bit > [dict get $widths $base]} {
      dict set widths $base $bit
    }
  }
  set handle [open $work/${level}_chip.v w]
  puts $handle "// Generated by openroad flow/handoff/model_check.tcl from [file tail $db_file]"
  puts $handle "module ${level}_chip ([join [dict keys $widths] {, }]);"
  dict for {base msb} $widths {
    set range [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]
    puts $handle "  [expr {[dict get $directions $base] eq "input" ? "input" : "output"}] $range$base;"
  }
  puts $handle "  $level u_$level ([join [lmap base [dict keys $widths] {format ".%s(%s)" $base $base}] {, }]);"
  puts $handle "endmodule"
  close $handle

  # Constrain the chip
  # The clocks are at the pins of the level, with the same uncertainty,
  # derates and loads, and every group is at zero delay, so that paths end on
  # the arcs of the model. The clocks must be propagated, because with ideal
  # clocks OpenSTA takes the clock tree delay of the model off its arcs.
  set handle [open $work/${level}_chip.sdc w]
  puts $handle "# Generated by openroad flow/handoff/model_check.tcl"
  foreach clock [all_clocks] {
    set source [lindex [get_property $clock sources] 0]
    if {$source eq "" || [get_ports -quiet [get_full_name $source]] eq ""} {
      continue
    }
    puts $handle "create_clock -name [get_name $clock] -period [ps [$clock period]] \[get_ports {[get_full_name $source]}\]"
  }
  puts $handle "set_propagated_clock \[all_clocks\]"
  puts $handle "set_clock_uncertainty -setup 25 \[all_clocks\]"
  puts $handle "set_clock_uncertainty -hold 8 \[all_clocks\]"
  puts $handle "set_timing_derate -early 0.95 -cell_delay"
  puts $handle "set_timing_derate -late 1.05 -cell_delay"
  puts $handle "set_load 5 \[all_outputs\]"
  foreach port [get_ports {scan_mode scan_en scan_in*}] {
    puts $handle "set_case_analysis 0 \[get_ports {[get_full_name $port]}\]"
  }
  dict for {key row} $rows {
    lassign $key name check
    lassign $row clock
    set direction [lindex [lsearch -inline -index 0 $level_groups $name] 1]
    set patterns [lindex [lsearch -inline -index 0 $level_groups $name] 2]
    set command [expr {$direction eq "in" ? "set_input_delay" : "set_output_delay"}]
    set path_delay [expr {$check eq "setup" ? "-max" : "-min"}]
    puts $handle "$command 0 $path_delay -clock $clock -add_delay \[get_ports {$patterns}\]"
  }
  close $handle
  puts "model_check: $level at [string toupper $corner]: [dict size $rows] arcs in $work"
  exit 0
}

# Read the model into the chip
set model $::env(HANDOFF_MODEL)
define_corners $corner
read_liberty -corner $corner $model
read_verilog $work/${level}_chip.v
link_design ${level}_chip
read_sdc $work/${level}_chip.sdc
puts "model_check: $model read into ${level}_chip"

# Measure the model arcs
# The model is judged on nominal delays, as it was written. The derated
# figures show how far it stands from sign-off timing when the chip applies
# the same derates.
set derated [group_rows $level_groups]
clear_derates
set nominal [group_rows $level_groups]

# Judge inputs and output setup
# The arc of an output is its late clock to output, which write_timing_model
# also gives for hold. Output hold is therefore shown and not judged.
set judged {}
foreach group $level_groups {
  lassign $group name direction
  lappend judged "$name setup"
  if {$direction eq "in"} {
    lappend judged "$name hold"
  }
}

# Compare and report
set failed [compare [read_rows $work/${level}_${corner}_nominal.csv] $nominal nominal $tolerance $judged]
compare [read_rows $work/${level}_${corner}_derated.csv] $derated derated $tolerance {}
puts "model_check: $level at [string toupper $corner]: [llength $judged] nominal arcs judged, $failed outside $tolerance ps of the level's own timing"
exit [expr {$failed > 0 || [dict size $nominal] == 0}]
