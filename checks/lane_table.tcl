# Capture timing of every lane instance

set check_name lane_table
source checks/flat_load.tcl
set out $::env(CHECK_OUT)
file mkdir [file dirname $out]

# Set the specification's spread limit
set max_spread_ps 40.0

# Require parasitics and a built tree
judge [expr {$parasitics_read > 0 && $unannotated == 0}] \
  "$corner parasitics: $parasitics_read files read, $unannotated drivers without"
judge $clocks_propagated "$corner clocks propagated through the tree"

# Group the converter ports by lane
set lanes {}
if {[llength [get_ports -quiet rx_fclk]] == 1} {
  lappend lanes [list 0 rx_fclk [get_ports {rx_data[*] rx_frame}]]
} else {
  for {set k 0} {$k < 8} {incr k} {
    set names [list "rx_frame\[$k\]"]
    for {set bit [expr {12 * $k}]} {$bit < 12 * $k + 12} {incr bit} {
      lappend names "rx_data\[$bit\]"
    }
    lappend lanes [list $k "rx_fclk\[$k\]" [get_ports $names]]
  }
}

# Find the clock defined on a port
proc port_clock {port} {
  foreach clock [all_clocks] {
    if {$port in [lmap source [get_property $clock sources] {get_full_name $source}]} {
      return [get_full_name $clock]
    }
  }
  return ""
}

# Take the min or max of a list
proc worst {values side} {
  tcl::mathfunc::$side {*}$values
}

set rows {}
foreach lane $lanes {
  lassign $lane index clock_port ports

  # Find the lane's capture flops
  set flops {}
  foreach pin [get_fanout -from $ports -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin eq "" || ![get_property $clock_pin is_register_clock]} {
      continue
    }
    lappend flops $cell
  }
  if {[llength $flops] != 13 || [llength [lsort -unique [lmap flop $flops {get_full_name $flop}]]] != 13} {
    judge 0 "lane $index at $corner: [llength $flops] capture flops, not 13"
    continue
  }

  set clock_name [port_clock $clock_port]
  if {$clock_name eq ""} {
    judge 0 "lane $index at $corner: no clock on $clock_port"
    continue
  }

  # Name the lane by its instance
  set first [get_full_name [lindex $flops 0]]
  set instance [expr {[string first / $first] >= 0 ? [string range $first 0 [string last / $first]-1] : $design}]

  # Measure slack, offsets and insertion per flop
  # The late offset pairs late data with the early clock (as setup does) and
  # the early offset pairs early data with the late clock (as hold does).
  # Insertion counts from the clock source, and skew compares late arrivals.
  set setups {}
  set holds {}
  set late_offsets {}
  set early_offsets {}
  set insertions {}
  set late_clocks {}
  foreach flop $flops {
    set name [get_full_name $flop]
    set data [get_pins $name/D]
    set clock [get_pins $name/CLK]
    lappend setups [get_property $data slack_max]
    lappend holds [get_property $data slack_min]
    set data_late [expr {max([get_property $data arrival_max_rise], [get_property $data arrival_max_fall])}]
    set data_early [expr {min([get_property $data arrival_min_rise], [get_property $data arrival_min_fall])}]
    set clock_late [clock_arrival $clock $clock_name max]
    set clock_early [clock_arrival $clock $clock_name min]
    if {$clock_late eq "" || $clock_early eq ""} {
      judge 0 "no $clock_name arrival at $name/CLK"
      continue
    }
    lappend late_offsets [expr {$data_late - $clock_early}]
    lappend early_offsets [expr {$data_early - $clock_late}]
    lappend insertions $clock_early $clock_late
    lappend late_clocks $clock_late
  }
  set setup [worst $setups min]
  set hold [worst $holds min]
  set spread_late [expr {[worst $late_offsets max] - [worst $late_offsets min]}]
  set spread_early [expr {[worst $early_offsets max] - [worst $early_offsets min]}]
  set skew [expr {[worst $late_clocks max] - [worst $late_clocks min]}]
  set insertion_min [worst $insertions min]
  set insertion_max [worst $insertions max]

  judge [expr {$setup >= 0.0 && $hold >= 0.0}] \
    [format "%s at %s: capture setup %.1f ps, hold %.1f ps" $instance $corner $setup $hold]
  judge [expr {max($spread_late, $spread_early) <= $max_spread_ps}] \
    [format "%s at %s: data-to-clock spread %.1f ps late, %.1f ps early (limit %.0f)" \
      $instance $corner $spread_late $spread_early $max_spread_ps]
  puts [format "lane_table: %s at %s: %s skew %.1f ps, insertion %.1f to %.1f ps" \
    $instance $corner $clock_port $skew $insertion_min $insertion_max]
  lappend rows [join [list $instance $corner [format %.1f $setup] [format %.1f $hold] \
    [format %.1f $spread_late] [format %.1f $spread_early] [format %.1f $skew] \
    [format %.1f $insertion_min] [format %.1f $insertion_max]] ,]
}

# Write the rows
set handle [open $out.csv w]
puts $handle [join $rows \n]
close $handle
puts "lane_table: $corner rows in $out.csv"
puts "lane_table: session $passed passed, $failed failed"
