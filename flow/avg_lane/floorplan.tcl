# avg_lane floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the outline
# The width is fixed by the converter's lane pitch. The height makes the cells
# and taps of the routed lane fill 58% of the core, and is rounded to a pair
# of rows. The routed area is taken as the scan-swapped area grown by 7.2%,
# as measured from scan swap to routing in run lane-route-fifth.
set die_width 46.08
set core_margin_x 1.08
set core_margin_y 1.08
set core_width [expr {$die_width - 2 * $core_margin_x}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set tap_share 0.012
set routed_growth 1.072
set routed_area [expr {$cell_area * (1.0 + $tap_share) * $routed_growth}]
set core_height [expr {$routed_area / 0.58 / $core_width}]
set die_height [expr {round(($core_height + 2 * $core_margin_y) / 2.16) * 2.16}]
puts [format "floorplan: cells %.0f um2 after scan swap, core height %.1f um, die %.2f x %.2f um" \
  $cell_area $core_height $die_width $die_height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the converter pins
# The 14 south pins sit on M5 at 0.96 um, a multiple of both the M5 and the
# M7 pitch, so that the top can repeat them straight below. The clock is in
# the middle, with the sample bits and the frame on either side.
set pitch 0.96
set south {}
foreach port [get_ports {rx_data* rx_frame}] {
  lappend south [get_name $port]
}
set south [lsort -dictionary $south]
set south [lsort -command {apply {{a b} {
  expr {[string match rx_frame $a] - [string match rx_frame $b]}
}}} $south]
set half [expr {[llength $south] / 2}]
set south [concat [lrange $south 0 [expr {$half - 1}]] rx_fclk [lrange $south $half end]]
set centre [expr {round($die_width / 2 / 0.048) * 0.048 + 0.012}]
set first [expr {$centre - ([llength $south] - 1) / 2 * $pitch}]
foreach pin $south {
  place_pin -pin_name $pin -layer M5 -location [list $first 0.1] -pin_size {0.024 0.2} -force_to_die_boundary
  set first [expr {$first + $pitch}]
}

# Place the north pins
# They are grouped on M5 every six tracks, in the order in which the logic of
# the top meets them. The register port, reset and scan controls go west of
# the clock, and the scan output and lane words go east of it.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports -quiet $pattern] {
      lappend group [get_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}
set west [port_names {cfg_rdata* cfg_wdata* cfg_addr* cfg_write cfg_sel rst_n scan_mode scan_en scan_in}]
set east [port_names {scan_out lane_valid lane_frame lane_i* lane_q*}]
set step [expr {6 * 0.048}]
set top_y [expr {$die_height - 0.1}]
place_pin -pin_name core_clk -layer M5 -location [list $centre $top_y] -pin_size {0.024 0.2} -force_to_die_boundary
set x [expr {$centre - $step * [llength $west]}]
foreach pin $west {
  place_pin -pin_name $pin -layer M5 -location [list $x $top_y] -pin_size {0.024 0.2} -force_to_die_boundary
  set x [expr {$x + $step}]
}
set x [expr {$centre + $step}]
foreach pin $east {
  place_pin -pin_name $pin -layer M5 -location [list $x $top_y] -pin_size {0.024 0.2} -force_to_die_boundary
  set x [expr {$x + $step}]
}
if {$centre - $step * [llength $west] < $core_margin_x || $x - $step > $die_width - $core_margin_x} {
  error "floorplan: north pins do not fit on the edge"
}

# Insert taps at kit spacing
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Build the power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name lane -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.76 -offset 1.44
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
pdngen
