# Standard cell density of the top's regions

set db_file $::env(CHECK_DB)
set out $::env(CHECK_OUT)
set passed 0
set failed 0

# Set the limit after the tree and the window pitch
set max_density 55.0
set lane_pitch 49.968

proc judge {ok text} {
  if {$ok} {
    puts "top_density: pass $text"
    incr ::passed
  } else {
    puts "top_density: FAIL $text"
    incr ::failed
  }
}

proc finish {} {
  puts "top_density: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

proc um {dbu} {
  expr {$dbu / double($::dbu_per_um)}
}

# Measure the overlap of two intervals
proc overlap {a0 a1 b0 b1} {
  expr {max(0.0, min($a1, $b1) - max($a0, $b0))}
}

# Load the database
if {![file exists $db_file]} {
  judge 0 "no database $db_file"
  finish
}
read_db $db_file
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]
if {[$block getName] ne "avg_top"} {
  judge 0 "$db_file holds [$block getName], not avg_top"
  finish
}
puts "top_density: avg_top from $db_file"
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Collect macros and hard blockages
set macros {}
set blocked {}
set lane_x {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set left 0; set bottom 0; set right 0; set top 0
  if {$halo ne "NULL"} {
    set left [um [$halo xMin]]
    set bottom [um [$halo yMin]]
    set right [um [$halo xMax]]
    set top [um [$halo yMax]]
  }
  set rect [list [expr {[um [$box xMin]] - $left}] [expr {[um [$box yMin]] - $bottom}] \
    [expr {[um [$box xMax]] + $right}] [expr {[um [$box yMax]] + $top}]]
  lappend macros $rect
  lappend blocked $rect
  if {[$master getName] eq "avg_lane"} {
    lappend lane_x [um [$box xMin]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    continue
  }
  set box [$blockage getBBox]
  lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
if {[llength $macros] == 0} {
  judge 0 "no macro in $db_file"
  finish
}
puts "top_density: [llength $macros] macros, [expr {[llength $blocked] - [llength $macros]}] hard blockages"

# Cut the core into slabs at every macro edge
set edges [list $core_y0 $core_y1]
foreach rect $macros {
  lassign $rect x0 y0 x1 y1
  foreach y [list $y0 $y1] {
    if {$y > $core_y0 && $y < $core_y1} {
      lappend edges $y
    }
  }
}
set edges [lsort -real -unique $edges]

# Split a region into lane-pitch windows
# An end shorter than half a pitch joins its neighbour.
set window_origin [expr {[llength $lane_x] > 0 ? [tcl::mathfunc::min {*}$lane_x] : $core_x0}]
proc windows {x0 x1} {
  set cuts [list $x0]
  set k [expr {int(ceil(($x0 - $::window_origin) / $::lane_pitch))}]
  for {set x [expr {$::window_origin + $k * $::lane_pitch}]} {$x < $x1} {set x [expr {$x + $::lane_pitch}]} {
    if {$x - [lindex $cuts end] >= $::lane_pitch / 2 && $x1 - $x >= $::lane_pitch / 2} {
      lappend cuts $x
    }
  }
  lappend cuts $x1
  set spans {}
  for {set k 1} {$k < [llength $cuts]} {incr k} {
    lappend spans [list [lindex $cuts $k-1] [lindex $cuts $k]]
  }
  return $spans
}

# Make regions of bands and gaps
# A slab free of macros is a band, and a slab with macros gives one region per
# gap between them.
set regions {}
set band 0
set macro_row 0
for {set k 1} {$k < [llength $edges]} {incr k} {
  set y0 [lindex $edges $k-1]
  set y1 [lindex $edges $k]
  set spans {}
  foreach rect $macros {
    lassign $rect mx0 my0 mx1 my1
    if {[overlap $my0 $my1 $y0 $y1] > 0} {
      lappend spans [list [expr {max($mx0, $core_x0)}] [expr {min($mx1, $core_x1)}]]
    }
  }
  if {[llength $spans] == 0} {
    incr band
    set gaps [list [list $core_x0 $core_x1]]
    set labels [list "band $band"]
  } else {
    incr macro_row
    set gaps {}
    set x $core_x0
    foreach span [lsort -real -index 0 $spans] {
      lassign $span sx0 sx1
      if {$sx0 > $x} {
        lappend gaps [list $x $sx0]
      }
      set x [expr {max($x, $sx1)}]
    }
    if {$x < $core_x1} {
      lappend gaps [list $x $core_x1]
    }
    set labels {}
    for {set gap 1} {$gap <= [llength $gaps]} {incr gap} {
      lappend labels "macro row $macro_row gap $gap"
    }
  }
  foreach gap $gaps label $labels {
    set spans [windows {*}$gap]
    set window 0
    foreach span $spans {
      incr window
      lassign $span x0 x1
      set name [expr {[llength $spans] > 1 ? "$label window $window" : $label}]
      lappend regions [dict create name $name x0 $x0 y0 $y0 x1 $x1 y1 $y1 rows 0.0 cells 0.0 taps 0.0 count 0 movable 0]
    }
  }
}

# Add the row area that no halo or blockage covers
# A cell takes the row's whole height, so any blocked part of that height
# removes the stretch from the row.
set region_count [llength $regions]
foreach row [$block getRows] {
  set box [$row getBBox]
  set rx0 [um [$box xMin]]
  set ry0 [um [$box yMin]]
  set rx1 [um [$box xMax]]
  set ry1 [um [$box yMax]]
  set free [list [list $rx0 $rx1]]
  foreach rect $blocked {
    lassign $rect bx0 by0 bx1 by1
    if {[overlap $by0 $by1 $ry0 $ry1] <= 0 || [overlap $bx0 $bx1 $rx0 $rx1] <= 0} {
      continue
    }
    set cut {}
    foreach span $free {
      lassign $span fx0 fx1
      if {$bx0 > $fx0} {
        lappend cut [list $fx0 [expr {min($fx1, $bx0)}]]
      }
      if {$bx1 < $fx1} {
        lappend cut [list [expr {max($fx0, $bx1)}] $fx1]
      }
    }
    set free {}
    foreach span $cut {
      if {[lindex $span 1] > [lindex $span 0]} {
        lappend free $span
      }
    }
  }
  for {set k 0} {$k < $region_count} {incr k} {
    set region [lindex $regions $k]
    set height [overlap $ry0 $ry1 [dict get $region y0] [dict get $region y1]]
    if {$height <= 0} {
      continue
    }
    set width 0.0
    foreach span $free {
      set width [expr {$width + [overlap {*}$span [dict get $region x0] [dict get $region x1]]}]
    }
    dict set region rows [expr {[dict get $region rows] + $width * $height}]
    lset regions $k $region
  }
}

# Add each cell to the region that holds its centre
# Taps and end caps count as cells, as in the lane utilization check, and
# fill and decap (CORE_SPACER) are left out. Cells fixed in a blocked stretch
# of row are counted apart, because the rows there are not available.
set outside_count 0
set outside_area 0.0
set blocked_count 0
set blocked_area 0.0
set spacers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    incr spacers
    continue
  }
  set box [$inst getBBox]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set in_blocked 0
  foreach rect $blocked {
    lassign $rect bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      set in_blocked 1
      break
    }
  }
  if {$in_blocked} {
    incr blocked_count
    set blocked_area [expr {$blocked_area + $area}]
    continue
  }
  set found 0
  for {set k 0} {$k < $region_count} {incr k} {
    set region [lindex $regions $k]
    if {$x >= [dict get $region x0] && $x < [dict get $region x1] && $y >= [dict get $region y0] && $y < [dict get $region y1]} {
      dict set region cells [expr {[dict get $region cells] + $area}]
      if {[$master getType] eq "CORE_WELLTAP"} {
        dict set region taps [expr {[dict get $region taps] + $area}]
      }
      dict incr region count
      if {![$inst isFixed]} {
        dict incr region movable
      }
      lset regions $k $region
      set found 1
      break
    }
  }
  if {!$found} {
    incr outside_count
    set outside_area [expr {$outside_area + $area}]
  }
}
puts [format "top_density: %d fill and decap cells left out, %d cells (%.1f um2) fixed in blocked rows" \
  $spacers $blocked_count $blocked_area]
judge [expr {$outside_count == 0}] [format "%d cells (%.1f um2) outside every region" $outside_count $outside_area]

# Judge each region and write the table
file mkdir [file dirname $out]
set csv [open $out.csv w]
puts $csv "region,x_min_um,y_min_um,x_max_um,y_max_um,row_area_um2,cells,cell_area_um2,tap_area_um2,density_pct,limit_pct"
set table [open $out.rpt w]
set heading [format "%-32s %-30s %10s %7s %10s %9s %8s" region "x, y (um)" "rows um2" cells "cells um2" "taps um2" density]
puts $table $heading
puts $table [string repeat - [string length $heading]]
puts "top_density: $heading"
set judged 0
set over 0
foreach region $regions {
  dict with region {
    if {$rows <= 0} {
      if {$cells > 0} {
        judge 0 [format "%s: %.1f um2 of cells with no rows" $name $cells]
      }
      continue
    }
    # List but do not judge regions of fixed cells only
    # The converter port buffer row is one, and the placer cannot use it.
    if {$movable == 0} {
      puts [format "top_density: %s holds only fixed cells (%d, %.1f um2 in %.1f um2 of rows), not judged" \
        $name $count $cells $rows]
      continue
    }
    incr judged
    set density [expr {100.0 * $cells / $rows}]
    set place [format "%.1f-%.1f, %.1f-%.1f" $x0 $x1 $y0 $y1]
    set line [format "%-32s %-30s %10.1f %7d %10.1f %9.1f %7.1f%%" $name $place $rows $count $cells $taps $density]
    puts $table $line
    puts "top_density: $line"
    puts $csv [format "%s,%.3f,%.3f,%.3f,%.3f,%.1f,%d,%.1f,%.1f,%.1f,%.0f" \
      $name $x0 $y0 $x1 $y1 $rows $count $cells $taps $density $max_density]
    if {$density > $max_density} {
      incr over
      judge 0 [format "%s at %.1f%% (x %s um, limit %.0f%%)" $name $density $place $max_density]
    }
  }
}
close $csv
close $table
judge [expr {$judged > 0 && $over == 0}] [format "%d of %d regions at or below %.0f%%" \
  [expr {$judged - $over}] $judged $max_density]
puts "top_density: table in $out.rpt, figures in $out.csv"
finish
