# avg_top floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# Convert database units to microns
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# List the instances of a master
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Set the lane pitch to 49.968 um
# It is the multiple of 0.144 um nearest 50 um. Every lane then sees the same
# M3 and M5 track phase, and one pin placement serves all eight instances.
set lane_pitch 49.968
set lane_master [$db findMaster avg_lane]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set sram_master [$db findMaster fakeram_256x64]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# Set the heights from the south edge up
# From the bottom come a row for the converter port buffers, the lanes, a
# 22.68 um band of top logic, the SRAM pairs and a 14.04 um strip for the
# readout collection. The band and strip hold the top's cells at about half of
# their rows after the tree. The pair base is a multiple of 2.16 um so that
# the SRAM pins land on M4 tracks and the rows beside them start whole.
set core_margin_x 1.08
set core_bottom 1.08
set lane_y 2.16
set band_height 22.68
set strip_height 14.04
set pair_y [expr {2.16 * ceil(($lane_y + $lane_height + $band_height) / 2.16)}]
set core_top [expr {$pair_y + $sram_height + $strip_height}]
set die_width [expr {8 * $lane_pitch}]
set die_height [expr {$core_top + 1.14}]

# Make the die, rows and tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_bottom [expr {$die_width - $core_margin_x}] $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Place the lanes R0 along the south edge
set lane_x0 [expr {0.144 * round(($die_width - 7 * $lane_pitch - $lane_width) / 2 / 0.144)}]
set lane_count 0
foreach inst [instances_of avg_lane] {
  regexp {lane\\?\[([0-9]+)} [$inst getName] -> k
  set x [expr {$lane_x0 + $k * $lane_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $lane_y] -orientation R0 -exact
  incr lane_count
}
puts "floorplan: die $die_width x $die_height, $lane_count lanes at x = $lane_x0 + k * $lane_pitch, y = $lane_y"

# Place each SRAM pair over its lane
# The two macros face each other across the channel, with u_sram_0 mirrored
# (MY) on the west and u_sram_1 in R0 on the east.
set channel_width 12.0
set pair_width [expr {2 * $sram_width + $channel_width}]
set pair_offset [expr {($lane_width - $pair_width) / 2}]

set sram_count 0
foreach inst [instances_of fakeram_256x64] {
  regexp {bank\\?\[([0-9]+)} [$inst getName] -> b
  regexp {u_sram_([01])} [$inst getName] -> s
  set pair_x [expr {$lane_x0 + $b * $lane_pitch + $pair_offset}]
  if {$s == 0} {
    place_macro -macro_name [$inst getName] -location [list $pair_x $pair_y] -orientation MY -exact
  } else {
    set x [expr {$pair_x + $sram_width + $channel_width}]
    place_macro -macro_name [$inst getName] -location [list $x $pair_y] -orientation R0 -exact
  }
  incr sram_count
}
puts "floorplan: $sram_count SRAMs in pairs at x = $lane_x0 + $pair_offset + b * $lane_pitch, y = $pair_y, channel $channel_width"

# Cut the rows under the macros
# The 2 um side halo leaves room for the SRAM pins in the channels. Rows left
# between the pairs are too short to use and are removed as well.
set macro_halo 2.0
cut_rows -halo_width_x $macro_halo -halo_width_y 1.08 -row_min_width 2.0

# Place converter pins below the lane pins
# Each keeps its lane pin's layer and width so that all eight lanes get equal
# top-level routes.
set south_count 0
foreach inst [instances_of avg_lane] {
  set lane_bottom [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] != $lane_bottom} {
      continue
    }
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_width [microns [$shape getDX]]
    foreach bterm [$net getBTerms] {
      place_pin -pin_name [$bterm getName] -layer $layer -location [list $x 0.15] \
        -pin_size [list $pin_width 0.3] -force_to_die_boundary
      incr south_count
    }
  }
}
puts "floorplan: $south_count converter pins below the lanes"

# Place a row of pins every 12 tracks
proc place_pin_row {names edge start} {
  set step 0.576
  set position $start
  foreach name $names {
    switch $edge {
      north { place_pin -pin_name $name -layer M5 -location [list $position [expr {$::die_height - 0.15}]] -pin_size {0.024 0.3} -force_to_die_boundary }
      east { place_pin -pin_name $name -layer M4 -location [list [expr {$::die_width - 0.15}] $position] -pin_size {0.3 0.024} -force_to_die_boundary }
      west { place_pin -pin_name $name -layer M4 -location [list 0.15 $position] -pin_size {0.3 0.024} -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
  return [llength $names]
}

# List the ports that match a pattern
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Place pulse programmer and DMA pins north
# core_clk sits on the die's centre line between them, with core_rst_n beside it.
set north_west [concat [ports_matching {^pp_}] core_rst_n]
set north_east [concat [ports_matching {^dma_(ready|valid|last|slot)}] [ports_matching {^dma_data}]]
set centre [expr {0.012 + 0.048 * round(($die_width / 2 - 0.012) / 0.048)}]
place_pin -pin_name core_clk -layer M5 -location [list $centre [expr {$die_height - 0.15}]] -pin_size {0.024 0.3} -force_to_die_boundary
place_pin_row $north_west north [expr {$centre - 0.576 * [llength $north_west]}]
place_pin_row $north_east north [expr {$centre + 0.576}]

# Place the AHB-Lite pins on the east edge
set ahb_inputs [ports_matching {^h(sel|addr|trans|write|size|burst|prot|mastlock|ready$|wdata)}]
set ahb_outputs [ports_matching {^h(rdata|readyout|resp)}]
set east_pins [concat $ahb_inputs hclk hresetn $ahb_outputs]
set east_centre [expr {($lane_y + $lane_height + $core_top) / 2}]
set east_start [expr {0.012 + 0.048 * round(($east_centre - 0.576 * [llength $east_pins] / 2) / 0.048)}]
place_pin_row $east_pins east $east_start

# Place the scan pins on the west edge
set west_pins [concat scan_clk scan_mode scan_en [ports_matching {^scan_in}] [ports_matching {^scan_out}]]
place_pin_row $west_pins west [expr {0.012 + 0.048 * round(($lane_y + $lane_height + 4.0) / 0.048)}]

# Fail on unplaced ports
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a place: $unplaced"
}
puts "floorplan: [llength [$block getBTerms]] ports placed"

# Insert well taps and end caps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# Tap every row left without a tap
# Short rows beside a macro can miss out, and every cell must lie within 30 um
# of a tap along both wells.
set tap_master [$db findMaster $tap_cell]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [$box xMin]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
      }
    }
  }
  if {$tapped} {
    continue
  }
  set tap [odb::dbInst_create $block $tap_master "TAP_ROW_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus LOCKED
  incr added
}
puts "floorplan: $added taps added to rows that had none"

# Add the converter port buffers
# Every converter port gets the same cell under its lane pin, so that the
# eight lanes keep equal routes from the die edge. The cells sit in a row of
# their own below the lanes, with taps at the same places under every lane.
# The lane pitch is not a multiple of the 54 nm site, so a cell can sit up to
# 36 nm off under some lanes.
set port_buffer_cell BUFx4f_ASAP7_75t_L

# Delay each data and frame input by two HB4xp67 cells
# In shift mode the inputs' zero minimum delay counts from the top registers'
# mean scan_clk arrival, while the capture flops are clocked later through the
# lane's clock mux. With the buffer alone, flat shift hold missed by 21.7 ps at
# SS and 26.6 ps at FF (run release-1.0). Two cells (105 to 112 ps each at SS,
# 47 to 50 ps at FF) pass it and leave 54.2 ps of capture setup slack at SS
# (run top-route-ninth). rx_fclk keeps the buffer.
set port_delay_cells {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Create the port buffer row
set port_buffer_master [$db findMaster $port_buffer_cell]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$row_site getWidth]]
set row_height [microns [$row_site getHeight]]
set reference_row [lindex [$block getRows] 0]
set reference_index [expr {round(([microns [[$reference_row getBBox] yMin]] - $core_bottom) / $row_height)}]
set buffer_row_y [expr {$core_bottom + $row_height}]
set buffer_row_orient [$reference_row getOrient]
if {($reference_index - 1) % 2 != 0} {
  set buffer_row_orient [expr {$buffer_row_orient eq "R0" ? "MX" : "R0"}]
}
set dbu [$block getDbUnitsPerMicron]
set row_x [expr {round($core_margin_x * $dbu)}]
set row_sites [expr {int(($die_width - 2 * $core_margin_x) / $site_width)}]
odb::dbRow_create $block PORT_BUFFER_ROW $row_site $row_x [expr {round($buffer_row_y * $dbu)}] \
  $buffer_row_orient HORIZONTAL $row_sites [$row_site getWidth]

# Lock a cell at a place in microns
proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus LOCKED
}

# Snap x to the site grid
proc on_site {x} {
  return [expr {$::core_margin_x + $::site_width * round(($x - $::core_margin_x) / $::site_width)}]
}

# Buffer each lane's converter pins
set port_buffer_insts {}
foreach inst [instances_of avg_lane] {
  regexp {lane\\?\[([0-9]+)} [$inst getName] -> k
  set lane_x [microns [[$inst getBBox] xMin]]
  foreach offset {5.0 35.0} {
    set tap [odb::dbInst_create $block [$db findMaster $tap_cell] "PORT_BUFFER_TAP_${k}_[expr {int($offset)}]"]
    place_fixed $tap [on_site [expr {$lane_x + $offset}]] $buffer_row_y $buffer_row_orient
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] == 0} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] != [[$inst getBBox] yMin]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    regsub -all {[^A-Za-z0-9]+} $pin _ pin_label
    set name "rx_buffer_${k}_[string trimright $pin_label _]"
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[string match rx_fclk* $pin]} {
      insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name $name
      set buffer [[[$iterm getNet] getFirstOutput] getInst]
      $buffer rename $name
      place_fixed $buffer [on_site [expr {$x - [microns [$port_buffer_master getWidth]] / 2}]] $buffer_row_y $buffer_row_orient
      lappend port_buffer_insts $buffer
      continue
    }
    # Insert the delay cells side by side under the pin
    set chain {}
    foreach cell $port_delay_cells {
      set stage [llength $chain]
      insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -buffer_name ${name}_$stage
      set buffer [[[$iterm getNet] getFirstOutput] getInst]
      $buffer rename ${name}_$stage
      lappend chain $buffer
    }
    set width 0
    foreach buffer $chain {
      set width [expr {$width + [microns [[$buffer getMaster] getWidth]]}]
    }
    set left [on_site [expr {$x - $width / 2}]]
    foreach buffer $chain {
      place_fixed $buffer $left $buffer_row_y $buffer_row_orient
      set left [expr {$left + [microns [[$buffer getMaster] getWidth]]}]
      lappend port_buffer_insts $buffer
    }
  }
}

# Cap the row ends with taps
set tap_sites [expr {[[$db findMaster $tap_cell] getWidth] / [$row_site getWidth]}]
foreach {x label} [list $core_margin_x WEST [expr {$core_margin_x + ($row_sites - $tap_sites) * $site_width}] EAST] {
  set tap [odb::dbInst_create $block [$db findMaster $tap_cell] "PORT_BUFFER_TAP_$label"]
  place_fixed $tap [on_site $x] $buffer_row_y $buffer_row_orient
}

# Block the buffer row to the placer
# Cover only the free sites between the fixed cells, because the legalizer
# counts a fixed cell under a blockage as placed outside the rows.
set row_top [expr {round(($buffer_row_y + $row_height) * $dbu)}]
set spans {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] == round($buffer_row_y * $dbu)} {
    lappend spans [list [$box xMin] [$box xMax]]
  }
}
set free_x $row_x
foreach span [lsort -integer -index 0 $spans] {
  lassign $span left right
  if {$left < $free_x} {
    error "floorplan: cells overlap in the converter buffer row at x = [microns $left]"
  }
  if {$left > $free_x} {
    odb::dbBlockage_create $block $free_x [expr {round($buffer_row_y * $dbu)}] $left $row_top
  }
  set free_x [expr {max($free_x, $right)}]
}
set row_end [expr {$row_x + $row_sites * [$row_site getWidth]}]
if {$row_end > $free_x} {
  odb::dbBlockage_create $block $free_x [expr {round($buffer_row_y * $dbu)}] $row_end $row_top
}
puts "floorplan: [llength $port_buffer_insts] converter port cells ($port_buffer_cell on rx_fclk, [join $port_delay_cells { and }] on each data and frame input) in a row at y = $buffer_row_y"

# Build the power grid
source flow/avg_top/pdn.tcl

# Keep repair off the port buffers
# They are marked only once the grid has joined their supplies.
foreach buffer $port_buffer_insts {
  $buffer setDoNotTouch 1
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
