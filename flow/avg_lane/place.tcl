# avg_lane placement constraints

set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

# List occupied spans in a row
proc occupied {y} {
  set intervals {}
  foreach inst [$::block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] == $y} {
      lappend intervals [list [$box xMin] [$box xMax]]
    }
  }
  return $intervals
}

# Fix a cell at a free site
# The site is the first at or right of x in the row at y, at least gap from
# the neighbours.
proc place_fixed {inst x y {gap 0}} {
  set width [[$inst getMaster] getWidth]
  set x [expr {$x - ($x - [$::core xMin]) % $::site_width}]
  set taken [occupied $y]
  set moved 1
  while {$moved} {
    set moved 0
    foreach interval $taken {
      lassign $interval left right
      set right [expr {$right + $gap}]
      if {$x < $right && $x + $width + $gap > $left} {
        set x [expr {$right + ($::site_width - ($right - [$::core xMin]) % $::site_width) % $::site_width}]
        set moved 1
      }
    }
  }
  set row_index [expr {($y - [$::core yMin]) / $::row_height}]
  $inst setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Fix the capture flops
# The flop of each converter input is placed in one of the two bottom rows
# right above its pin, so that data and clock reach all 13 over short, equal
# wires under one clock leaf. Repair may widen a fixed flop up to SDFHx4,
# which grows it to the right. Each flop keeps that much room from its
# neighbours, and the rows alternate in pin order to leave space for it.
set capture_pins {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(rx_data\[[0-9]+\]|rx_frame)$} [$bterm getName]]} {
    continue
  }
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend capture_pins [list $pin_x $inst]
    }
  }
}
set widest [[[ord::get_db] findMaster SDFHx4_ASAP7_75t_R] getWidth]
set captures 0
set clock_drivers {}
foreach pin [lsort -integer -index 0 $capture_pins] {
  lassign $pin pin_x inst
  set width [[$inst getMaster] getWidth]
  set y [expr {[$core yMin] + ($captures % 2) * $row_height}]
  place_fixed $inst [expr {$pin_x - $width / 2}] $y [expr {$widest - $width}]
  lappend clock_drivers [[$inst findITerm CLK] getNet]
  incr captures
}
puts "place: $captures capture flops fixed at the south pins"
if {$captures != 13} {
  puts "place: expected 13 capture flops"
}

# Fix the scan clock mux over rx_fclk
set clock_pin [$block findBTerm rx_fclk]
set pin_box [$clock_pin getBBox]
foreach net [lsort -unique $clock_drivers] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      place_fixed $driver [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMin] + 2 * $row_height}]
      puts "place: clock driver [$driver getName] ([[$driver getMaster] getName]) fixed over rx_fclk"
    }
  }
}
