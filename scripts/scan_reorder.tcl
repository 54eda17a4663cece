# Scan reorder by clock leaf

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Get an instance pin's place
proc reorder_place {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list $x $y]
}

# Measure a Manhattan distance
proc reorder_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Find the chain pin that a net feeds
proc chain_sink {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {$pin eq "scan_in"} {
          lappend found [list block $iterm]
        }
      } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $iterm]
      } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        lappend found [list latch $iterm]
      } elseif {[string match BUF* [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan_reorder: [$net getName] feeds [llength $found] chain pins"
  }
  return [lindex $found 0]
}

# Find the net that a chain element drives
proc chain_output {kind object} {
  switch $kind {
    flop { return [[[$object getInst] findITerm QN] getNet] }
    latch { return [[[$object getInst] findITerm Q] getNet] }
    block { return [[[$object getInst] findITerm scan_out] getNet] }
  }
}

# Order a stretch of flops leaf by leaf
# Leaves are visited nearest first from the entry, with the leaf nearest the
# exit kept for last.
proc leaf_order {flops entry exit} {
  set leaves [dict create]
  foreach iterm $flops {
    set clock [[[$iterm getInst] findITerm CLK] getNet]
    dict lappend leaves [$clock getName] $iterm
  }
  set last ""
  set last_distance 0
  dict for {leaf members} $leaves {
    foreach iterm $members {
      set d [reorder_distance [reorder_place $iterm] $exit]
      if {$last eq "" || $d < $last_distance} {
        set last $leaf
        set last_distance $d
      }
    }
  }
  set order {}
  set point $entry
  set remaining [dict keys $leaves]
  while {[llength $remaining]} {
    set choice ""
    if {[llength $remaining] == 1} {
      set choice [lindex $remaining 0]
    } else {
      set best 0
      foreach leaf $remaining {
        if {$leaf eq $last} {
          continue
        }
        foreach iterm [dict get $leaves $leaf] {
          set d [reorder_distance [reorder_place $iterm] $point]
          if {$choice eq "" || $d < $best} {
            set choice $leaf
            set best $d
          }
        }
      }
    }
    set remaining [lsearch -all -inline -not -exact $remaining $choice]
    set members [dict get $leaves $choice]
    while {[llength $members]} {
      set nearest 0
      set best ""
      for {set i 0} {$i < [llength $members]} {incr i} {
        set d [reorder_distance [reorder_place [lindex $members $i]] $point]
        if {$best eq "" || $d < $best} {
          set best $d
          set nearest $i
        }
      }
      set iterm [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend order $iterm
      set point [reorder_place $iterm]
    }
  }

  # Avoid ending a stretch on a synchronizer's first stage
  # Whatever follows the stretch, a scan output, a lockup latch or a block,
  # would be a second load on that stage, which the crossings check refuses.
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {![string match *meta* [[[lindex $order $i] getInst] getName]]} {
      break
    }
  }
  if {$i >= 0 && $i < [llength $order] - 1} {
    set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
  }
  return $order
}

# Count leaf changes and wire length
proc stretch_figures {flops} {
  set changes 0
  set length 0.0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set a [lindex $flops [expr {$i - 1}]]
    set b [lindex $flops $i]
    if {[[[$a getInst] findITerm CLK] getNet] ne [[[$b getInst] findITerm CLK] getNet]} {
      incr changes
    }
    set length [expr {$length + [reorder_distance [reorder_place $a] [reorder_place $b]] / double($::dbu)}]
  }
  return [list $changes $length]
}

# Remove chain buffers left without a load
proc sweep_buffers {nets} {
  set removed 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend nets $input
    }
  }
  return $removed
}

# Reorder each chain's stretches by leaf
# Chains stitched by location before the tree change leaf at almost every
# link, and each link between leaves that differ in arrival needs hold buffers
# in shift mode. Each stretch between lockup latches is ordered again to visit
# one leaf's flops after another. Chain ends, latches and blocks stay put.
set old_nets {}
set totals [dict create before_changes 0 after_changes 0 before_length 0.0 after_length 0.0 flops 0]
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend chain_ports [$bterm getName]
  }
}
foreach port [lsort -dictionary $chain_ports] {
  set net [[$block findBTerm $port] getNet]
  set entry_net $net
  set stretch {}
  while {1} {
    lassign [chain_sink $net] kind object
    if {$kind eq "flop"} {
      lappend stretch $object
      set net [chain_output $kind $object]
      if {[llength $stretch] > 100000} {
        error "scan_reorder: chain from $port does not end"
      }
      continue
    }

    # Reorder the stretch that ends here
    if {[llength $stretch] > 1} {
      set entry_driver ""
      foreach iterm [$entry_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set entry_driver $iterm
        }
      }
      set entry [reorder_place [expr {$entry_driver ne "" ? $entry_driver : [lindex $stretch 0]}]]
      if {$kind eq "port"} {
        set exit [reorder_place [lindex $stretch end]]
      } else {
        set exit [reorder_place $object]
      }
      lassign [stretch_figures $stretch] changes length
      dict incr totals before_changes $changes
      dict set totals before_length [expr {[dict get $totals before_length] + $length}]

      set order [leaf_order $stretch $entry $exit]
      foreach iterm [concat $stretch [list $object]] {
        lappend old_nets [$iterm getNet]
        $iterm disconnect
      }
      set previous $entry_net
      foreach iterm $order {
        $iterm connect $previous
        set previous [chain_output flop $iterm]
      }
      $object connect $previous
      set net $previous

      lassign [stretch_figures $order] changes length
      dict incr totals after_changes $changes
      dict set totals after_length [expr {[dict get $totals after_length] + $length}]
      dict incr totals flops [llength $order]

      # Move the latch beside its new driver
      if {$kind eq "latch"} {
        lassign [[[lindex $order end] getInst] getLocation] x y
        [$object getInst] setLocation $x $y
      }
    }
    set stretch {}
    if {$kind eq "port"} {
      break
    }
    set net [chain_output $kind $object]
    set entry_net $net
  }
}
set removed [sweep_buffers [lsort -unique $old_nets]]
puts [format "scan_reorder: %d flops in %d chains, links between leaves %d before and %d after, flop-to-flop wire %.0f um before and %.0f um after, %d buffers removed" \
  [dict get $totals flops] [llength $chain_ports] [dict get $totals before_changes] [dict get $totals after_changes] \
  [dict get $totals before_length] [dict get $totals after_length] $removed]

# Buffer chain outputs wired straight to ports
# A reordered last stretch ends on its last flop's output net, which the
# flop's functional loads share, and the port buffer from placement is swept
# above. Sign-off wants a buffer between every port and the logic, and run
# top-route-third left chains 0, 1 and 7 without one.
set core [$block getCoreArea]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "scan_reorder: [$bterm getName] has no driver"
  }
  if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set name [string trimright scan_out_buffer_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _] _]
  set buffer [odb::dbInst_create $block $port_buffer_master $name]
  set port_net [odb::dbNet_create $block ${name}_net]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "scan_reorder: $port_buffers chain outputs buffered again at their ports"
