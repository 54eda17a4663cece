# Lane utilization and top channel widths on a routed database

set level $::env(CHECK_LEVEL)
set db_file $::env(CHECK_DB)
set out $::env(CHECK_OUT)
set passed 0
set failed 0

# Set the specification's limits
# The lane's 58% is held to within one point either way, so that an oversized
# lane fails as well as a crowded one.
set lane_utilization_target 58.0
set lane_utilization_tolerance 1.0
set max_channel_um 12.0

proc judge {ok text} {
  if {$ok} {
    puts "layout_check: pass $text"
    incr ::passed
  } else {
    puts "layout_check: FAIL $text"
    incr ::failed
  }
}

proc finish {} {
  puts "layout_check: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

proc um {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Load the database
if {![file exists $db_file]} {
  judge 0 "no database $db_file"
  finish
}
read_db $db_file
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  judge 0 "$db_file holds [$block getName], not $level"
  finish
}
puts "layout_check: $level from $db_file"
file mkdir [file dirname $out]
set handle [open $out w]
puts $handle "level,figure,value,limit"

# Require wires on every signal net
set unrouted 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
judge [expr {$signal_nets > 0 && $unrouted == 0}] "$unrouted of $signal_nets signal nets without routing"

if {$level eq "avg_lane"} {
  # Measure utilization without fill and decap
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cell_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    switch [$master getType] {
      CORE_SPACER {}
      CORE_WELLTAP {
        set tap_area [expr {$tap_area + $area}]
      }
      default {
        set cell_area [expr {$cell_area + $area}]
      }
    }
  }
  set utilization [expr {100.0 * ($cell_area + $tap_area) / $core_area}]
  set low [expr {$lane_utilization_target - $lane_utilization_tolerance}]
  set high [expr {$lane_utilization_target + $lane_utilization_tolerance}]
  judge [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.1f%% (cells %.0f um2, taps %.0f um2, core %.0f um2, target %.0f%%, window %.0f%% to %.0f%%)" \
      $utilization $cell_area $tap_area $core_area $lane_utilization_target $low $high]
  puts $handle [format "%s,utilization_pct,%.1f,%.0f-%.0f" $level $utilization $low $high]
  puts $handle [format "%s,cell_area_um2,%.0f," $level $cell_area]
  puts $handle [format "%s,tap_area_um2,%.0f," $level $tap_area]
  puts $handle [format "%s,core_area_um2,%.0f," $level $core_area]
} else {
  # Measure each channel to the next macro east
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set gaps {}
  foreach inst $macros {
    set box [$inst getBBox]
    set nearest ""
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box xMin] < [$box xMax]} {
        continue
      }
      if {[$other_box yMin] >= [$box yMax] || [$box yMin] >= [$other_box yMax]} {
        continue
      }
      set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
      if {$nearest eq "" || $gap < [lindex $nearest 0]} {
        set nearest [list $gap [$other getName]]
      }
    }
    if {$nearest ne ""} {
      lappend gaps [list [lindex $nearest 0] [$inst getName] [lindex $nearest 1]]
    }
  }
  if {[llength $gaps] == 0} {
    judge 0 "no channel between [llength $macros] macros"
  } else {
    set widest [lindex [lsort -real -decreasing -index 0 $gaps] 0]
    lassign $widest width west east
    set widths [lsort -real -unique [lmap gap $gaps {format %.2f [lindex $gap 0]}]]
    puts "layout_check: [llength $gaps] channels, widths {$widths} um"
    judge [expr {$width <= $max_channel_um}] \
      [format "widest channel %.2f um, between %s and %s (limit %.0f um)" $width $west $east $max_channel_um]
    puts $handle [format "%s,widest_channel_um,%.2f,%.0f" $level $width $max_channel_um]
    puts $handle [format "%s,channels,%d," $level [llength $gaps]]
  }
}
close $handle
puts "layout_check: figures in $out"
finish
