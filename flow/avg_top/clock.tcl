# avg_top clock trees

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock nets behind the test clock muxes, which synthesis maps to gates
set core_net [$block findNet core_clock]
set hclk_net [$block findNet ahb_clock]
if {$core_net eq "NULL" || $hclk_net eq "NULL"} {
  error "clock: core_clock or ahb_clock not found"
}

# Take the clock gates, the lanes and the SRAMs off the core clock
# The tree builder puts macros on a tree of their own, which clocked an SRAM
# 150 ps before the registers, and it hangs each clock gate at the end of the
# register tree, which made the gated registers up to 190 ps late. The gates
# get a balanced tree of their own, the lanes a trunk and each SRAM pair a
# leaf, and the three trees are then brought to one mean arrival.
set gate_pins {}
set lane_pins {}
set sram_pins [dict create]
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend gate_pins $iterm
  } elseif {![$master isBlock] || [$iterm isOutputSignal]} {
    continue
  } elseif {[$master getName] eq "avg_lane"} {
    lappend lane_pins $iterm
  } elseif {[regexp {bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    dict lappend sram_pins $bank $iterm
  } else {
    error "clock: unexpected macro [$inst getName] on [$core_net getName]"
  }
}
foreach iterm [concat $gate_pins $lane_pins {*}[dict values $sram_pins]] {
  $iterm disconnect
}
puts "clock: [llength $gate_pins] clock gates, [llength $lane_pins] lanes and\
  [llength [concat {*}[dict values $sram_pins]]] SRAM pins taken off [$core_net getName]"
if {[llength $lane_pins] != 8 || [dict size $sram_pins] != 8} {
  error "clock: expected 8 lanes and 8 SRAM pairs"
}

# Upsize the test clock muxes' output gates, which drive the tree roots
foreach net [list $core_net $hclk_net] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set name [regsub {x[0-9]+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] x2_ASAP7_75t_SL]
      $inst swapMaster [[ord::get_db] findMaster $name]
      puts "clock: [$inst getName] resized to $name"
    }
  }
}

# Upsize the core clock's gates, and give them a tree of their own
# Its root buffer is joined to the register tree's root once both are built.
foreach iterm $gate_pins {
  [$iterm getInst] swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
}
proc clock_buffer {name master x y} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}
proc output_net {buffer} {
  return [[$buffer findITerm Y] getNet]
}
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
  }
}
set gate_root [clock_buffer clkbuf_gate_root BUFx12_ASAP7_75t_SL $x $y]
foreach iterm $gate_pins {
  $iterm connect [output_net $gate_root]
}
detailed_placement

# Build the register, gate and hclk trees and each clock gate's own tree
# SLVT buffers, as in the lane, keep the trees shallow; they are well under 1%
# of the cells.
set clock_nets [list [$core_net getName] [$hclk_net getName] [[output_net $gate_root] getName]]
foreach iterm $gate_pins {
  lappend clock_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
puts "clock: trees for [llength $clock_nets] nets"
clock_tree_synthesis -clk_nets [join $clock_nets " "] \
  -root_buf BUFx12_ASAP7_75t_SL -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 40 \
  -sink_clustering_buffer BUFx12_ASAP7_75t_SL -repair_clock_nets
set root [$block findInst clkbuf_0_[$core_net getName]]
if {$root eq "NULL"} {
  error "clock: no root buffer on [$core_net getName]"
}
set root_net [output_net $root]
[$gate_root findITerm A] connect $root_net

# Lane trunk
# The lanes' own trees are about 120 ps deep, so their pins are clocked that
# much ahead of the top's registers. They get a trunk of their own from the
# root buffer: a buffer in the middle of the band above them, one over each
# half and one at each lane pin.
proc mean_place {places} {
  set x 0.0
  set y 0.0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}
set lane_places {}
foreach iterm $lane_pins {
  regexp {lane\\?\[([0-9]+)} [[$iterm getInst] getName] -> k
  lassign [$iterm getAvgXY] ok x y
  dict set lane_places $k [list $x $y $iterm]
}
lassign [mean_place [dict values $lane_places]] x y
set trunk [clock_buffer clkbuf_lane_trunk BUFx12_ASAP7_75t_SL $x $y]
[$trunk findITerm A] connect $root_net
foreach half {0 1} {
  set places {}
  for {set k [expr {4 * $half}]} {$k < 4 * $half + 4} {incr k} {
    lappend places [dict get $lane_places $k]
  }
  lassign [mean_place $places] x y
  set branch [clock_buffer clkbuf_lane_half$half BUFx12_ASAP7_75t_SL $x $y]
  [$branch findITerm A] connect [output_net $trunk]
  foreach place $places {
    lassign $place x y iterm
    regexp {lane\\?\[([0-9]+)} [[$iterm getInst] getName] -> k
    set leaf [clock_buffer clkbuf_lane$k BUFx12_ASAP7_75t_SL $x $y]
    [$leaf findITerm A] connect [output_net $branch]
    $iterm connect [output_net $leaf]
  }
}
detailed_placement

# Timing of the bare trees
set clock_tree_built 1
read_sdc [lindex $sdc_files 0]
estimate_parasitics -placement

# Arrival of the core clock at a pin at SS, midway between early and late, in
# ps, as the port budgets count it
proc pin_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk ss]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times core_clk ss]]
}
proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Mean arrival at the registers below a net, through buffers and clock gates,
# leaving out the buffers whose names match skip
proc registers_below {net {skip {^$}}} {
  set sum 0.0
  set count 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp $skip [$inst getName]]} {
        continue
      } elseif {[string match BUF* $master] || [string match ICG* $master]} {
        set out [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
        if {[[$inst findITerm $out] getNet] ne "NULL"} {
          lappend nets [[$inst findITerm $out] getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        set arrival [pin_arrival [iterm_pin $iterm]]
        if {$arrival ne ""} {
          set sum [expr {$sum + $arrival}]
          incr count
        }
      }
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Lane insertion as the lane's slow view was measured: its registers' mean
# arrival from its core_clk pin at SS
set handle [open [lindex $macro_extra_files 0]]
set lane_insertion [lindex [regexp -all -inline {[-0-9.]+} [lindex [split [string trim [read $handle]] "\n"] end]] end]
close $handle

# Mean arrival of each tree's registers, and the pins where a delay goes in
set others {^clkbuf_(gate_root|lane_trunk|delay_gates[0-9]+|delay_lanes[0-9]+)$}
proc group_means {} {
  sta::worst_slack_cmd max
  set lane_sum 0.0
  foreach iterm $::lane_pins {
    set lane_sum [expr {$lane_sum + [pin_arrival [iterm_pin $iterm]]}]
  }
  return [dict create \
    registers [registers_below $::root_net $::others] \
    gates [registers_below [output_net $::gate_root]] \
    lanes [expr {$lane_sum / [llength $::lane_pins] + $::lane_insertion}]]
}
set heads [dict create gates [list [$gate_root findITerm A]] lanes [list [$trunk findITerm A]] registers {}]
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal] && ![regexp $others [[$iterm getInst] getName]]} {
    dict lappend heads registers $iterm
  }
}

# Delay the earlier trees
# A buffer goes in at the head of each tree that is more than 12 ps ahead of
# the latest, until none is. A buffer adds about 21 ps, so a lower bound
# chases the trees past each other.
set means [group_means]
puts [format "clock: registers at %.1f ps, gated registers at %.1f ps, lane registers at %.1f ps (insertion %.1f ps)" \
  [dict get $means registers] [dict get $means gates] [dict get $means lanes] $lane_insertion]
set delays 0
for {set round 1} {$round <= 12} {incr round} {
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set moved 0
  dict for {group mean} $means {
    if {$latest - $mean <= 12} {
      continue
    }
    set pins [dict get $heads $group]
    lassign [[[lindex $pins 0] getInst] getLocation] x y
    set delay [clock_buffer clkbuf_delay_$group$delays BUFx4_ASAP7_75t_SL $x $y]
    foreach iterm $pins {
      set net [$iterm getNet]
      $iterm disconnect
      $iterm connect [output_net $delay]
    }
    [$delay findITerm A] connect $net
    dict set heads $group [list [$delay findITerm A]]
    incr delays
    incr moved
  }
  if {!$moved} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set means [group_means]
  puts [format "clock: %d delay buffers, registers at %.1f ps, gated registers at %.1f ps, lane registers at %.1f ps" \
    $delays [dict get $means registers] [dict get $means gates] [dict get $means lanes]]
}
set register_mean [mean_clock_arrival core_clk ss]

# Taps: every net of the register tree below its root buffer, with the arrival
# at its driver and its pins' places
proc tree_taps {} {
  sta::worst_slack_cmd max
  set taps {}
  set nets [list $::root_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      lappend places [$inst getLocation]
      if {[regexp $::others [$inst getName]] || [string match clkbuf_sram_pair* [$inst getName]]} {
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    if {$net ne $::root_net && ![string match clkbuf_delay* [[$driver getInst] getName]]} {
      dict set taps $net [list [pin_arrival [iterm_pin $driver]] $places]
    }
  }
  return $taps
}

# The tap that best gives the target at a point, with the delay that the
# branch adds and about 0.5 ps a micron of wire to the tap's nearest pin, and
# that pin's place. A tap takes at most two branches, within 40 um where it can.
proc best_tap {x y target delay} {
  set best ""
  set best_error 0
  foreach reach {40 80 1000} {
    dict for {net tap} $::taps {
      lassign $tap arrival places
      if {$arrival eq "" || [dict exists $::tap_uses $net] && [dict get $::tap_uses $net] >= 2} {
        continue
      }
      set distance ""
      foreach place $places {
        lassign $place place_x place_y
        set d [expr {(abs($place_x - $x) + abs($place_y - $y)) / double($::dbu)}]
        if {$distance eq "" || $d < $distance} {
          set distance $d
          set nearest $place
        }
      }
      if {$distance > $reach} {
        continue
      }
      set error [expr {abs($arrival + $delay + 0.5 * $distance - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best [list $net $nearest]
        set best_error $error
      }
    }
    if {$best ne ""} {
      break
    }
  }
  dict incr ::tap_uses [lindex $best 0]
  return $best
}

# SRAM pairs, each on a leaf of its own hung on the register tree
# Each leaf buffer stands beside its tap's nearest pin and drives the long
# wire to the pair itself, so that the tap carries little more load. The tap
# is chosen again twice with the delay measured on the pass before.
set branches {}
dict for {bank pins} $sram_pins {
  lassign [mean_place [lmap iterm $pins {lrange [$iterm getAvgXY] 1 2}]] x y
  set buffer [clock_buffer clkbuf_sram_pair$bank BUFx12_ASAP7_75t_SL $x $y]
  foreach iterm $pins {
    $iterm connect [output_net $buffer]
  }
  lappend branches [list [$buffer findITerm A] [lindex $pins 0] 30.0 [list $x $y]]
}
foreach pass {1 2 3} {
  set taps [tree_taps]
  set tap_uses [dict create]
  foreach branch $branches {
    lassign $branch iterm end delay centre
    if {$pass > 1} {
      set delay [dict get $measured $iterm]
      $iterm disconnect
    }
    lassign [best_tap {*}$centre $register_mean $delay] net place
    $iterm connect $net
    [$iterm getInst] setLocation {*}$place
  }
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set register_mean [mean_clock_arrival core_clk ss]
  set measured [dict create]
  set errors {}
  foreach branch $branches {
    lassign $branch iterm end delay centre
    set arrival [pin_arrival [iterm_pin $end]]
    dict set measured $iterm [expr {$arrival - [pin_arrival [iterm_pin $iterm]]}]
    lappend errors [expr {$arrival - $register_mean}]
  }
  puts [format "clock: pass %d, registers at %.1f ps, SRAM pairs %.1f to %.1f ps from them" $pass \
    $register_mean [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
}
set means [group_means]
puts [format "clock: registers at %.1f ps, gated registers at %.1f ps, lane registers at %.1f ps" \
  [dict get $means registers] [dict get $means gates] [dict get $means lanes]]

# Reorder the scan chains leaf by leaf
source scripts/scan_reorder.tcl
detailed_placement

# Read the constraints again, now that the tree is built, so that the port
# budgets count from the measured arrival
read_sdc [lindex $sdc_files 0]
estimate_parasitics -placement

# Repair setup at SS, then hold at FF
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
