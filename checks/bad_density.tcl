# Top database with one band window crowded

# Read the top database
set db_file $::env(CHECK_DB)
set bad_db $::env(CHECK_BAD_DB)
if {![file exists $db_file]} {
  puts "bad_density: no database $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
if {[$block getName] ne "avg_top"} {
  puts "bad_density: $db_file holds [$block getName], not avg_top"
  exit 1
}
set dbu_per_um [$block getDbUnitsPerMicron]
set lane_pitch 49.968
set fill 0.8

# Convert to microns
proc um {dbu} {
  expr {$dbu / double($::dbu_per_um)}
}

# Collect macro spans and lane columns
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set macros {}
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
  lappend macros [list [expr {[um [$box yMin]] - $bottom}] [expr {[um [$box yMax]] + $top}]]
  if {[$master getName] eq "avg_lane"} {
    lappend lane_x [um [$box xMin]]
  }
}
if {[llength $lane_x] < 2} {
  puts "bad_density: [llength $lane_x] lane instances in $db_file, no band window to crowd"
  exit 1
}

# Pick the tallest band free of macros
set edges [list $core_y0 $core_y1]
foreach span $macros {
  foreach y $span {
    if {$y > $core_y0 && $y < $core_y1} {
      lappend edges $y
    }
  }
}
set edges [lsort -real -unique $edges]
set band {}
for {set k 1} {$k < [llength $edges]} {incr k} {
  set y0 [lindex $edges $k-1]
  set y1 [lindex $edges $k]
  set clear 1
  foreach span $macros {
    lassign $span my0 my1
    if {min($my1, $y1) - max($my0, $y0) > 0} {
      set clear 0
    }
  }
  if {$clear && ($band eq "" || $y1 - $y0 > [lindex $band 1] - [lindex $band 0])} {
    set band [list $y0 $y1]
  }
}
if {$band eq ""} {
  puts "bad_density: no band free of macros in $db_file"
  exit 1
}
lassign $band band_y0 band_y1

# Take the middle lane column's window
# The columns are stepped as in top_density.tcl so that both logs print the
# same window edges.
set window_origin [tcl::mathfunc::min {*}$lane_x]
set cuts {}
set x [expr {$window_origin + int(ceil(($core_x0 - $window_origin) / $lane_pitch)) * $lane_pitch}]
for {} {$x < $core_x1} {set x [expr {$x + $lane_pitch}]} {
  if {$x - $core_x0 >= $lane_pitch / 2 && $core_x1 - $x >= $lane_pitch / 2} {
    lappend cuts $x
  }
}
set middle [expr {[llength $cuts] / 2}]
set window_x0 [lindex $cuts $middle-1]
set window_x1 [lindex $cuts $middle]

# Find the rows of the band
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] >= $band_y0 && [um [$box yMax]] <= $band_y1} {
    lappend rows $row
  }
}
set target [expr {$fill * ($window_x1 - $window_x0) * ($band_y1 - $band_y0)}]

# Pack outside cells into the window rows
# The moved cells overlap those already there. This copy is only measured,
# never legalized or routed.
set moved 0
set moved_area 0.0
set row_index 0
set cursor ""
foreach inst [$block getInsts] {
  if {$moved_area >= $target || $row_index >= [llength $rows]} {
    break
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  set center_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$center_x >= $window_x0 && $center_x < $window_x1} {
    continue
  }
  set row [lindex $rows $row_index]
  set row_box [$row getBBox]
  if {[$master getHeight] != [$row_box dy]} {
    continue
  }
  if {$cursor eq ""} {
    set cursor [expr {int(ceil($window_x0 * $dbu_per_um))}]
  }
  if {$cursor + [$master getWidth] > int(floor($window_x1 * $dbu_per_um))} {
    incr row_index
    set cursor ""
    continue
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $cursor [$row_box yMin]
  set cursor [expr {$cursor + [$master getWidth]}]
  incr moved
  set moved_area [expr {$moved_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "bad_density: moved %d logic cells (%.1f um2) of %s into band y %.1f-%.1f, window x %.1f-%.1f (%.1f um2 wanted)" \
  $moved $moved_area $db_file $band_y0 $band_y1 $window_x0 $window_x1 $target]
if {$moved_area < $target} {
  puts "bad_density: band rows hold too little to crowd the window"
  exit 1
}

# Mark and write the test input
odb::dbStringProperty_create $block test_input "avg_top with one band window crowded, from $db_file"
file mkdir [file dirname $bad_db]
write_db $bad_db
puts [format "bad_density: expect x %.1f-%.1f, %.1f-%.1f um" $window_x0 $window_x1 $band_y0 $band_y1]
puts "bad_density: wrote test input $bad_db, not a design database"
