# Lane database with a fifth of its cells removed

# Read the lane database
set db_file $::env(CHECK_DB)
set bad_db $::env(CHECK_BAD_DB)
if {![file exists $db_file]} {
  puts "bad_utilization: no database $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
if {[$block getName] ne "avg_lane"} {
  puts "bad_utilization: $db_file holds [$block getName], not avg_lane"
  exit 1
}
set dbu_per_um [$block getDbUnitsPerMicron]

# Measure utilization as layout_check does
proc um {dbu} {
  expr {$dbu / double($::dbu_per_um)}
}
proc utilization {block} {
  set core [$block getCoreArea]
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
  expr {100.0 * ($cell_area + $tap_area) / ([um [$core dx]] * [um [$core dy]])}
}
set before [utilization $block]

# Remove every fifth logic cell
# The nets keep their wires, so the copy still reads as routed and only the
# utilization is wrong.
set cells [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set inst
}]
set removed 0
for {set k 0} {$k < [llength $cells]} {incr k 5} {
  odb::dbInst_destroy [lindex $cells $k]
  incr removed
}
set after [utilization $block]
puts [format "bad_utilization: removed %d of %d logic cells from %s, utilization %.1f%% before, %.1f%% after" \
  $removed [llength $cells] $db_file $before $after]

# Mark and write the test input
odb::dbStringProperty_create $block test_input "avg_lane with a fifth of its cells removed, from $db_file"
file mkdir [file dirname $bad_db]
write_db $bad_db
puts [format "bad_utilization: expect utilization %.1f%%" $after]
puts "bad_utilization: wrote test input $bad_db, not a design database"
