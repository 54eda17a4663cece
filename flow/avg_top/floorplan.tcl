# avg_top floorplan

set db [ord::get_db]
set block [ord::get_db_block]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# The lane pitch is the multiple of 0.144 um nearest 50 um. Every lane then sees the same
# phase of the M3 and M5 tracks, so one lane pin placement serves all eight instances.
set lane_pitch 49.968
set lane_master [$db findMaster avg_lane]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set sram_master [$db findMaster fakeram_256x64]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# Heights from the south edge up: the lanes on the core's bottom edge, an 18.24 um band of top
# logic above them, the SRAM pairs, and an 11.46 um strip for the readout collection. The
# pair base is a multiple of 2.16 um, so the SRAM pins land on M4 tracks and the rows beside
# them start on a whole row.
set core_margin_x 1.08
set core_bottom 2.16
set lane_y $core_bottom
set pair_y [expr {2.16 * ceil(($lane_y + $lane_height + 18.24) / 2.16)}]
set core_top [expr {$pair_y + $sram_height + 11.46}]
set die_width [expr {8 * $lane_pitch}]
set die_height [expr {$core_top + 1.14}]

# Die, rows and tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_bottom [expr {$die_width - $core_margin_x}] $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Place the lanes along the south edge, lane 0 at the west, all R0
set lane_x0 [expr {0.144 * round(($die_width - 7 * $lane_pitch - $lane_width) / 2 / 0.144)}]
set lane_count 0
foreach inst [instances_of avg_lane] {
  regexp {lane\\?\[([0-9]+)} [$inst getName] -> k
  set x [expr {$lane_x0 + $k * $lane_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $lane_y] -orientation R0 -exact
  incr lane_count
}
puts "floorplan: die $die_width x $die_height, $lane_count lanes at x = $lane_x0 + k * $lane_pitch, y = $lane_y"

# Place each bank's SRAM pair over the lane column of the same number. The two macros face
# each other across the channel: u_sram_0 mirrored on the west, u_sram_1 unmirrored on the east.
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

# Cut rows under the macros and their 2 um halos. Rows left between the pairs are too short
# to use and are removed as well.
set macro_halo 2.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 2.0

# Converter pins straight below each lane's south pins, on the same layer and width, so the
# top-level routes are equal for all eight lanes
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

# Place a group of pins in order along one edge, one every 12 tracks from the given start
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

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Pulse programmer and DMA at the centre of the north edge, with core_clk at the die's
# centre line between them and core_rst_n beside it
set north_west [concat [ports_matching {^pp_}] core_rst_n]
set north_east [concat [ports_matching {^dma_(ready|valid|last|slot)}] [ports_matching {^dma_data}]]
set centre [expr {0.012 + 0.048 * round(($die_width / 2 - 0.012) / 0.048)}]
place_pin -pin_name core_clk -layer M5 -location [list $centre [expr {$die_height - 0.15}]] -pin_size {0.024 0.3} -force_to_die_boundary
place_pin_row $north_west north [expr {$centre - 0.576 * [llength $north_west]}]
place_pin_row $north_east north [expr {$centre + 0.576}]

# AHB-Lite on the east edge beside the band and the pairs, clock and reset in the middle
set ahb_inputs [ports_matching {^h(sel|addr|trans|write|size|burst|prot|mastlock|ready$|wdata)}]
set ahb_outputs [ports_matching {^h(rdata|readyout|resp)}]
set east_pins [concat $ahb_inputs hclk hresetn $ahb_outputs]
set east_centre [expr {($lane_y + $lane_height + $core_top) / 2}]
set east_start [expr {0.012 + 0.048 * round(($east_centre - 0.576 * [llength $east_pins] / 2) / 0.048)}]
place_pin_row $east_pins east $east_start

# Scan on the west edge beside the band
set west_pins [concat scan_clk scan_mode scan_en [ports_matching {^scan_in}] [ports_matching {^scan_out}]]
place_pin_row $west_pins west [expr {0.012 + 0.048 * round(($lane_y + $lane_height + 4.0) / 0.048)}]

# Fail on any port left without a place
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

# Well taps by the platform's rule, every 25 um and at the row ends
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# Add a tap to any row that the rule above left without one. Short rows beside a macro are
# the usual case, and every cell must lie within 30 um of a tap along both wells.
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

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid with its supply pins on the M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins M7

# Rails on M1 and M2
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The M5 straps repeat at the lane pitch: one pair on each channel's centre line, one in each
# gap between pairs and one over each SRAM. None lands near the SRAM pins in the channels.
set core_x [microns [[$block getCoreArea] xMin]]
set pair_x0 [expr {$lane_x0 + $pair_offset}]
set m5_centres [list \
  [expr {$pair_x0 + $sram_width / 2}] \
  [expr {$pair_x0 + $sram_width + $channel_width / 2}] \
  [expr {$pair_x0 + 1.5 * $sram_width + $channel_width}] \
  [expr {$pair_x0 + $pair_width + ($lane_pitch - $pair_width) / 2}]]
foreach centre $m5_centres {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $lane_pitch \
    -offset [expr {$centre - 0.156 - $core_x}] -snap_to_grid
}

# Straps on M6 and M7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7 -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 5.4 -snap_to_grid

# V6 cuts must stand 45 nm apart, wider than the via rule's default array
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Lanes carry their supply pins on M5 and are joined from the M6 straps above them
define_pdn_grid -macro -cells avg_lane -name lane -voltage_domains CORE
add_pdn_connect -grid lane -layers {M5 M6}

# SRAM supply pins are M4 bars across the macro, joined by M5 straps over it
define_pdn_grid -macro -cells fakeram_256x64 -name sram -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 1.2 -snap_to_grid
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
