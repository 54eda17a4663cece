# avg_top power grid

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid with M7 pins
define_pdn_grid -name core -voltage_domains CORE -pins M7

# Add the M1 and M2 rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Add M5 straps at the lane pitch
# Each pitch holds three straps over each SRAM (at the quarter, middle and
# three-quarter points), one on the channel centre line and one in the gap
# between pairs. The SRAM grid takes their place over the macros, and none
# comes within 6 um of the SRAM pins in the channels.
set core_x [microns [[$block getCoreArea] xMin]]
set pair_x0 [expr {$lane_x0 + $pair_offset}]
set east_x0 [expr {$pair_x0 + $sram_width + $channel_width}]
set m5_centres {}
foreach fraction {0.25 0.5 0.75} {
  lappend m5_centres [expr {$pair_x0 + $fraction * $sram_width}] [expr {$east_x0 + $fraction * $sram_width}]
}
lappend m5_centres [expr {$pair_x0 + $sram_width + $channel_width / 2}]
lappend m5_centres [expr {$pair_x0 + $pair_width + ($lane_pitch - $pair_width) / 2}]
foreach centre $m5_centres {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $lane_pitch \
    -offset [expr {$centre - 0.156 - $core_x}] -snap_to_grid
}

# Add the M6 and M7 straps
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7 -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 5.4 -offset 2.7 -snap_to_grid

# Connect the layers
# V6 cuts must stand 45 nm apart, wider than pdngen's default array.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Find the middle of the lane's M5 supply pins
set pin_low 1e9
set pin_high -1e9
foreach mterm [[$db findMaster avg_lane] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_low [expr {min($pin_low, [microns [$box yMin]])}]
      set pin_high [expr {max($pin_high, [microns [$box yMax]])}]
    }
  }
}
set pin_middle [expr {($pin_low + $pin_high) / 2}]

# Add a lane grid with M6 over the lane pins
# These straps replace the core's M6 over each lane. One pair is phased so
# that the gap between VSS and VDD lies on the middle of the lane's M5 pins,
# because the IR solver draws a lane's whole current from that line. With
# straps 2.7 um either side of it, the lanes read 2.65%.
define_pdn_grid -macro -cells avg_lane -name lane -voltage_domains CORE
add_pdn_stripe -grid lane -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 \
  -offset [expr {fmod($pin_middle - (0.544 + 0.096) / 2, 5.4)}]
add_pdn_connect -grid lane -layers {M5 M6}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078
puts "pdn: lane M6 pair on the lane pins' middle, [format %.3f $pin_middle] um above the lane's edge"

# Join the SRAM's M4 supply bars on M5
define_pdn_grid -macro -cells fakeram_256x64 -name sram -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 1.2 -snap_to_grid
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Build the grid
pdngen
