# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {4 * $row_height}]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

# Trace a clock pin to its root net
# The root is a port or a clock mux output.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB[0-9])} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  if {$net eq "NULL"} {
    return none
  }
  return [$net getName]
}

# Find an object's centre
proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean of the centres of a list of flops, in database units
proc centroid {flops} {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [centre $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}

# Order flops in serpentine bands of four rows
# The bands run toward the chain's next point, starting from the side nearest
# where the chain arrives.
proc serpentine {flops from to} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set bands [dict create]
  set x_min 1e12
  set x_max -1e12
  foreach flop $flops {
    lassign [centre $flop] x y
    dict lappend bands [expr {int($y / $::band)}] [list $x $flop]
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
  }
  set keys [lsort -integer [dict keys $bands]]
  if {abs($to_y - [lindex $keys 0] * $::band) < abs($to_y - [lindex $keys end] * $::band)} {
    set keys [lreverse $keys]
  }
  set ascending [expr {abs($from_x - $x_min) <= abs($from_x - $x_max)}]
  set order {}
  foreach key $keys {
    set row [lsort -real -index 0 [dict get $bands $key]]
    if {!$ascending} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order [lindex $entry 1]
    }
    set ascending [expr {!$ascending}]
  }
  return $order
}

# Measure a Manhattan distance
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Create numbered chain nets
set net_count 0
proc new_net {} {
  incr ::net_count
  return [odb::dbNet_create $::block scan_chain_$::net_count]
}

# Collect the scan flops and hard blocks
set flops {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    lappend flops $inst
  } elseif {[$master isBlock] && [$inst findITerm scan_in] ne "NULL"} {
    lappend blocks $inst
  }
}

# Pair chain ports by bit
set chain_ins {}
set chain_outs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^scan_in(\[([0-9]+)\])?$} $name -> - bit]} {
    lappend chain_ins [list [expr {$bit eq "" ? 0 : $bit}] $bterm]
  } elseif {[regexp {^scan_out(\[([0-9]+)\])?$} $name -> - bit]} {
    lappend chain_outs [list [expr {$bit eq "" ? 0 : $bit}] $bterm]
  }
}
set chain_ins [lsort -integer -index 0 $chain_ins]
set chain_outs [lsort -integer -index 0 $chain_outs]
set chains [llength $chain_ins]
if {$chains == 0 || $chains != [llength $chain_outs]} {
  error "scan_stitch: found $chains scan inputs and [llength $chain_outs] scan outputs"
}

# Assign block k to chain k, west to east
set blocks [lsort -command {apply {{a b} {
  expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
}}} $blocks]
if {[llength $blocks] != 0 && [llength $blocks] != $chains} {
  error "scan_stitch: [llength $blocks] blocks for $chains chains"
}

# Untie the chain ports and block scan pins
foreach entry [concat $chain_ins $chain_outs] {
  set bterm [lindex $entry 1]
  set net [$bterm getNet]
  if {[llength [$net getITerms]] == 0} {
    continue
  }
  set spare [new_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $spare
  }
  set iterms [$spare getITerms]
  if {[llength $iterms] == 1} {
    set tie [[lindex $iterms 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  if {[llength [$spare getITerms]] == 0} {
    odb::dbNet_destroy $spare
  }
}
foreach inst $blocks {
  foreach pin {scan_in scan_out} {
    [$inst findITerm $pin] disconnect
  }
}

# Split the flops among the chains by x
set flops [lsort -command {apply {{a b} {
  expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
}}} $flops]
set shares {}
set count [llength $flops]
for {set k 0} {$k < $chains} {incr k} {
  lappend shares [lrange $flops [expr {$k * $count / $chains}] [expr {($k + 1) * $count / $chains - 1}]]
}

# Build each chain
set latches 0
for {set k 0} {$k < $chains} {incr k} {
  set in_bterm [lindex $chain_ins $k 1]
  set out_bterm [lindex $chain_outs $k 1]
  set block_inst [lindex $blocks $k]
  set end_point [centre $out_bterm]

  # Enter block k first, straight from the input port
  # This follows the RTL wiring, and it keeps a lockup latch on another tree
  # from feeding a block's scan input.
  set start_root ""
  if {$block_inst ne ""} {
    set start_point [centre [$block_inst findITerm scan_out]]
    set block_clock [$block_inst findITerm core_clk]
    if {$block_clock ne "NULL"} {
      set start_root [clock_root $block_clock]
    }
  } else {
    set start_point [centre $in_bterm]
  }

  # Group the flops by clock tree
  # The block's own tree comes first, or else a tree rooted at a port, so that
  # the chain input is timed against that port's clock. The other trees follow,
  # the one farthest from the end first.
  set trees [dict create]
  foreach flop [lindex $shares $k] {
    dict lappend trees [clock_root [$flop findITerm CLK]] $flop
  }
  set groups {}
  foreach root [dict keys $trees] {
    set members [dict get $trees $root]
    set middle [centroid $members]
    set root_net [$block findNet $root]
    if {$start_root ne ""} {
      set rank [expr {$root eq $start_root ? 1 : 0}]
    } else {
      set rank [expr {$root_net ne "NULL" && [llength [$root_net getBTerms]] > 0 ? 1 : 0}]
    }
    lappend groups [list [expr {$rank * 1e9 + [distance $middle $end_point]}] $root $members $middle]
  }
  set groups [lsort -real -decreasing -index 0 $groups]

  # End a chain without a block on the tree it starts on
  # The first tree's flops are split in two along the chain's path, and the
  # half nearer the end closes the chain, so that the scan output leaves on
  # the clock that times the scan input. The lane's scan_out then leaves on
  # core_clk, which also clocks the register that takes it at the top, and
  # the rx_fclk flops lie between two lockup latches.
  if {$block_inst eq "" && [llength $groups] > 1 && [llength [lindex $groups 0 2]] > 1} {
    lassign [lindex $groups 0] rank root members
    set members [serpentine $members $start_point $end_point]
    set half [expr {[llength $members] / 2}]
    set parts {}
    foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] {
      lappend parts [list $rank $root $part [centroid $part]]
    }
    set groups [concat [list [lindex $parts 0]] [lrange $groups 1 end] [list [lindex $parts 1]]]
  }

  # Order the elements and mark tree changes
  set order {}
  set point $start_point
  set previous_root $start_root
  if {$block_inst ne ""} {
    lappend order $block_inst
  }
  for {set i 0} {$i < [llength $groups]} {incr i} {
    set next [lindex $groups [expr {$i + 1}]]
    set target [expr {$next eq "" ? $end_point : [lindex $next 3]}]
    set members [serpentine [lindex $groups $i 2] $point $target]
    if {[llength $order] > 0 && [lindex $groups $i 1] ne $previous_root} {
      lappend order latch
    }
    lappend order {*}$members
    set point [centre [lindex $members end]]
    set previous_root [lindex $groups $i 1]
  }

  # Avoid ending a chain on a synchronizer's first stage
  set tail [lindex $order end]
  if {$tail ne "" && ![[$tail getMaster] isBlock] && [string match *meta* [$tail getName]]} {
    for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
      set element [lindex $order $i]
      if {$element ne "latch" && ![[$element getMaster] isBlock] && ![string match *meta* [$element getName]]} {
        set order [lreplace $order $i $i]
        lappend order $element
        break
      }
    }
  }

  # Connect the chain
  set net [$in_bterm getNet]
  set previous NULL
  foreach element $order {
    if {$element eq "latch"} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${k}_$latches]
      incr latches
      if {[[$previous getMaster] isBlock]} {
        lassign [centre [$previous findITerm scan_out]] x y
        set clock_iterm [$previous findITerm core_clk]
      } else {
        lassign [list [lindex [centre $previous] 0] [[$previous getBBox] yMin]] x y
        set clock_iterm [$previous findITerm CLK]
      }
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [$clock_iterm getNet]
      set net [new_net]
      [$latch findITerm Q] connect $net
      continue
    }
    if {[$element getMaster] ne "" && [[$element getMaster] isBlock]} {
      [$element findITerm scan_in] connect $net
      set net [new_net]
      [$element findITerm scan_out] connect $net
      set previous $element
      continue
    }
    [$element findITerm SI] connect $net
    set output [$element findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [new_net]
      $output connect $net
    }
    set previous $element
  }

  # Move the scan output to the last net
  set spare [$out_bterm getNet]
  $out_bterm connect $net
  if {[llength [$spare getITerms]] == 0} {
    odb::dbNet_destroy $spare
  }
  puts "scan_stitch: chain $k has [llength [lindex $shares $k]] flops, ends at [$out_bterm getName]"
}
puts "scan_stitch: $chains chains, [llength $flops] flops, $latches lockup latches"
