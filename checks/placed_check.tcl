# Placed design against the floorplan and scan targets

set level $::env(CHECK_LEVEL)
set db_file $::env(CHECK_DB)
set failures 0
set checked 0

proc fail {what} {
  puts "placed_check: FAIL $what"
  incr ::failures
}

proc pass {what} {
  puts "placed_check: pass $what"
  incr ::checked
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Load the kit, the level's settings and the database
set ::env(FLOW_OUT) build/$level
source checks/load_db.tcl
set block [ord::get_db_block]
puts "placed_check: $level from $db_file"

# Set the level targets
if {$level eq "avg_lane"} {
  set top_layer M5
  set max_utilization 58.0
  set chains {{scan_in scan_out}}
} else {
  set top_layer M7
  set max_utilization 100.0
  set chains {}
  for {set k 0} {$k < 8} {incr k} {
    lappend chains [list "scan_in\[$k\]" "scan_out\[$k\]"]
  }
}

# Check the routing layer setting
if {$max_route_layer eq $top_layer} {
  pass "signal routing ends at $max_route_layer"
} else {
  fail "signal routing ends at $max_route_layer, not $top_layer"
}

# Check supply pins on the top layer
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$layers eq $top_layer} {
    pass "supply [$net getName] has pins on $top_layer"
  } else {
    fail "supply [$net getName] has pins on {$layers}, not $top_layer alone"
  }
}

# Check for pins above the top layer
set top_routing [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_routing} {
        incr high_pins
      }
    }
  }
}
if {$high_pins == 0} {
  pass "no pin above $top_layer"
} else {
  fail "$high_pins pin shapes above $top_layer"
}

# Check the core utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$utilization <= $max_utilization} {
  pass [format "utilization %.1f%% (at most %.1f%%)" $utilization $max_utilization]
} else {
  fail [format "utilization %.1f%% over %.1f%%" $utilization $max_utilization]
}

# Check the pin sides
set die [$block getDieArea]
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] <= [$die yMin]} {
        lappend sides south
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend sides north
      } elseif {[$box xMin] <= [$die xMin]} {
        lappend sides west
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend sides east
      } else {
        lappend sides inside
      }
    }
  }
  return [lsort -unique $sides]
}
proc wanted_side {level name} {
  if {[string match rx_* $name]} {
    return south
  }
  if {$level eq "avg_lane"} {
    return north
  }
  if {[string match scan_* $name]} {
    return west
  }
  if {[string match h* $name]} {
    return east
  }
  return north
}
set wrong_sides 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [pin_side $bterm]
  set wanted [wanted_side $level $name]
  if {$side ne $wanted} {
    fail "pin $name on {$side}, not $wanted"
    incr wrong_sides
  }
}
if {$wrong_sides == 0} {
  pass "every signal pin on its side"
}

# Check rx_fclk among the rx pins
proc pin_x {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
if {$level eq "avg_lane"} {
  set rx_x {}
  foreach bterm [$block getBTerms] {
    if {[string match rx_* [$bterm getName]]} {
      lappend rx_x [pin_x $bterm]
    }
  }
  set rx_x [lsort -integer $rx_x]
  set clock_x [pin_x [$block findBTerm rx_fclk]]
  set rank [lsearch -exact -integer $rx_x $clock_x]
  if {[llength $rx_x] == 14 && $rank >= 6 && $rank <= 7} {
    pass "rx_fclk in the middle of the 14 rx pins"
  } else {
    fail "rx_fclk at rank $rank of [llength $rx_x] rx pins"
  }
}

# Check the macro placement
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
if {$level eq "avg_top"} {
  set lanes {}
  set srams {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {$master eq "avg_lane"} {
      regexp {lane\\?\[(\d+)\\?\]} [$inst getName] -> index
      lappend lanes [list $index $inst]
    } elseif {$master eq "fakeram_256x64"} {
      regexp {bank\\?\[(\d+)\\?\]} [$inst getName] -> index
      lappend srams [list $index $inst]
    }
  }
  set lanes [lsort -integer -index 0 $lanes]
  if {[llength $lanes] == 8 && [llength $srams] == 16} {
    pass "8 lanes and 16 SRAMs"
  } else {
    fail "[llength $lanes] lanes and [llength $srams] SRAMs"
  }

  # Check the lane row and pitch
  set previous {}
  set pitches {}
  foreach pair $lanes {
    lassign $pair index inst
    if {[$inst getOrient] ne "R0"} {
      fail "lane $index in [$inst getOrient]"
    }
    set x [um [[$inst getBBox] xMin]]
    set y [um [[$inst getBBox] yMin]]
    if {$previous ne ""} {
      lassign $previous px py
      # Require a multiple of the 0.144 um track pitch near 50 um
      set pitch [expr {$x - $px}]
      set tracks [expr {$pitch / 0.144}]
      if {abs($pitch - 50.0) > 0.072 || abs($tracks - round($tracks)) > 0.001 || abs($y - $py) > 0.001} {
        fail [format "lane %d at (%.3f, %.3f), %.3f um from the previous, not a track multiple within half a track of 50 um" $index $x $y $pitch]
      } else {
        lappend pitches [format %.3f $pitch]
      }
    }
    set previous [list $x $y]
  }

  if {[llength $pitches] == 7} {
    pass "lanes in one row at a pitch of [lsort -unique $pitches] um"
  }

  # Check the rx pins over their die pins
  set offset_max 0.0
  foreach pair $lanes {
    lassign $pair index inst
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match rx_* $pin]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "lane $index pin $pin is unconnected"
        continue
      }
      foreach bterm [$net getBTerms] {
        set box [$iterm getBBox]
        set dx [expr {abs([um [pin_x $bterm]] - [um [expr {([$box xMin] + [$box xMax]) / 2}]])}]
        set offset_max [expr {max($offset_max, $dx)}]
      }
    }
  }
  if {$offset_max <= 0.5} {
    pass [format "rx die pins within %.2f um of the lane pins above them" $offset_max]
  } else {
    fail [format "an rx die pin lies %.2f um aside of its lane pin" $offset_max]
  }

  # Check the SRAM pair orientations
  foreach index {0 1 2 3 4 5 6 7} {
    set pair {}
    foreach entry $srams {
      if {[lindex $entry 0] == $index} {
        lappend pair [lindex $entry 1]
      }
    }
    set orients [lsort [lmap inst $pair {$inst getOrient}]]
    if {$orients ne {MY R0}} {
      fail "bank $index SRAMs in {$orients}, not MY and R0"
    }
  }

  # Check channels of 12 um at most
  set widest 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set nearest {}
    foreach other $macros {
      set obox [$other getBBox]
      if {$other eq $inst || [$obox xMin] < [$box xMax]} {
        continue
      }
      if {[$obox yMin] >= [$box yMax] || [$box yMin] >= [$obox yMax]} {
        continue
      }
      set gap [um [expr {[$obox xMin] - [$box xMax]}]]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
      }
    }
    if {$nearest ne ""} {
      set widest [expr {max($widest, $nearest)}]
    }
  }
  if {$widest <= 12.0} {
    pass [format "widest channel between macros %.2f um (at most 12)" $widest]
  } else {
    fail [format "a channel between macros is %.2f um wide, over 12" $widest]
  }

  # Check the keep-outs around the macros
  set keepout [expr {int(1.0 * [$block getDbUnitsPerMicron])}]
  set crowded 0
  foreach inst $macros {
    set box [$inst getBBox]
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox xMin] < [$box xMax] + $keepout && [$box xMin] - $keepout < [$rbox xMax] &&
          [$rbox yMin] < [$box yMax] + $keepout && [$box yMin] - $keepout < [$rbox yMax]} {
        incr crowded
        fail "row [$row getName] lies within 1 um of macro [$inst getName]"
        break
      }
    }
  }
  if {$crowded == 0} {
    pass "no row within 1 um of any of the [llength $macros] macros"
  }
}

# Check the supply pin connections
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr floating
      if {$floating <= 5} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$floating == 0} {
  pass "every supply pin on its supply net"
} else {
  fail "$floating supply pins in all are not on a supply net"
}

# Check the scan flops and chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master] || [string match DFFLQN* $master]} {
    incr plain
  }
  if {[string match SDF* $master]} {
    lappend scan_flops [$inst getName]
  }
}
set synchronizers 0
foreach inst [$block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
    incr synchronizers
  }
}
if {$plain == 0} {
  pass "no flop outside scan ([llength $scan_flops] scan flops, $synchronizers reset synchronizer flops)"
} else {
  fail "$plain flops without scan"
}
set on_chain {}
foreach chain $chains {
  lassign $chain input output
  set bterm [$block findBTerm $output]
  if {$bterm eq "NULL"} {
    fail "no port $output"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set reached 0
  while {$length < 100000} {
    set inputs [$net getBTerms]
    if {[lsearch -exact [lmap term $inputs {$term getName}] $input] >= 0} {
      set reached 1
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]]} {
      lappend on_chain [$inst getName]
      incr length
      set net [[$inst findITerm SI] getNet]
    } elseif {[$master isBlock]} {
      set net [[$inst findITerm scan_in] getNet]
    } else {
      set next ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
        }
      }
      if {$next eq ""} {
        break
      }
      set net $next
    }
    if {$net eq "NULL"} {
      break
    }
  }
  if {$reached} {
    pass "chain $input to $output through $length scan flops"
  } else {
    fail "chain from $output does not reach $input (traced $length scan flops)"
  }
}
set off_chain [expr {[llength $scan_flops] - [llength [lsort -unique $on_chain]]}]
if {$off_chain == 0} {
  pass "every scan flop on a chain"
} else {
  fail "$off_chain scan flops on no chain"
}

# Report the totals
puts "placed_check: $checked passed, $failures failed"
if {$failures > 0} {
  exit 1
}
