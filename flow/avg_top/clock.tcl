# avg_top clock trees

# Read the hold delay cells
source flow/avg_top/hold.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the muxed clock nets
set core_net [$block findNet core_clock]
set hclk_net [$block findNet ahb_clock]
if {$core_net eq "NULL" || $hclk_net eq "NULL"} {
  error "clock: core_clock or ahb_clock not found"
}

# Detach the gates, lanes and SRAMs from the core clock
# They are hung on the register tree by hand below, because the tree builder
# gives macros a tree of their own (an SRAM was clocked 150 ps before the
# registers) and hangs each clock gate at the end of the register tree.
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

# Upsize the clock paths from the ports
# Swap every cell from a clock port to a mux output for the largest SLVT cell
# of its family. Synthesis left these at small drive and regular threshold,
# about 230 ps ahead of the root buffer, and the derates turned that common
# path into skew.
set front_nets {}
foreach port {core_clk hclk scan_clk} {
  lappend front_nets [[$block findBTerm $port] getNet]
}
set front_done [dict create]
while {[llength $front_nets]} {
  set front_nets [lassign $front_nets net]
  if {$net eq $core_net || $net eq $hclk_net} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal] || [$master isBlock] || [$iterm isClocked] || [dict exists $front_done [$inst getName]]} {
      continue
    }
    if {![regexp {^([A-Z0-9]+x)[0-9a-z]+_ASAP7_75t_[A-Z]+$} [$master getName] -> family]} {
      continue
    }
    dict set front_done [$inst getName] 1
    foreach size {12f 12 6 4 2} {
      set larger [[ord::get_db] findMaster ${family}${size}_ASAP7_75t_SL]
      if {$larger ne "NULL"} {
        $inst swapMaster $larger
        puts "clock: [$inst getName] resized to [$larger getName]"
        break
      }
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend front_nets [$output getNet]
    }
  }
}

# Upsize the core clock gates
foreach iterm $gate_pins {
  [$iterm getInst] swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
}

# List the nets to build trees on
# Every gate output must be listed, because a gated net left out gets no tree.
set clock_nets [list [$core_net getName] [$hclk_net getName]]
foreach iterm [concat $gate_pins [$hclk_net getITerms]] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && ![$iterm isOutputSignal]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "clock: trees for [llength $clock_nets] nets"

# Record the clock gate places
# The tree builder moves the gates whose outputs get trees, so every gate is
# put back afterwards. u_align.lane[2]'s eight entry gates went into the
# channel beside bank 2's pair, which then read 56.3% (run top-route-seventh).
set gate_places [dict create]
foreach iterm $gate_pins {
  set inst [$iterm getInst]
  dict set gate_places [$inst getName] [list $inst [$inst getLocation]]
}

# Build the trees with SLVT buffers, as in the lane
clock_tree_synthesis -clk_nets [join $clock_nets " "] \
  -root_buf BUFx12_ASAP7_75t_SL -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 40 \
  -sink_clustering_buffer BUFx12_ASAP7_75t_SL -repair_clock_nets

# Put the gates back
set moved 0
dict for {name entry} $gate_places {
  lassign $entry inst place
  if {[$inst getLocation] ne $place} {
    $inst setLocation {*}$place
    incr moved
  }
}
puts "clock: $moved of [dict size $gate_places] clock gates put back where placement put them"

# Find the core root buffer
set root [$block findInst clkbuf_0_[$core_net getName]]
if {$root eq "NULL"} {
  error "clock: no root buffer on [$core_net getName]"
}

# Create clock buffers and walk their nets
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
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set root_net [output_net $root]

# Average a list of places
proc mean_place {places} {
  set x 0.0
  set y 0.0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

# Build the lane trunk
# Give the lanes their own trunk from the root buffer, with one buffer over the
# band, one over each half and one at each lane pin. The lanes' internal trees
# are about 130 ps deep, so their pins must be clocked that much earlier.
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

# Cluster pins by place (k-means)
proc place_clusters {iterms count} {
  set places [lmap iterm $iterms {lrange [$iterm getAvgXY] 1 2}]
  set sorted [lsort -real -index 0 $places]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set round 0} {$round < 10} {incr round} {
    set clusters [dict create]
    foreach iterm $iterms place $places {
      set nearest 0
      set nearest_distance ""
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] x y
        set d [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$nearest_distance eq "" || $d < $nearest_distance} {
          set nearest $k
          set nearest_distance $d
        }
      }
      dict lappend clusters $nearest $iterm
    }
    dict for {k members} $clusters {
      lset centres $k [mean_place [lmap iterm $members {lrange [$iterm getAvgXY] 1 2}]]
    }
  }
  return $clusters
}

# Measure a half perimeter in microns
proc place_span {places} {
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}

# Split leaves wider than 40 um
# Cluster such a leaf's registers about 30 um across, each cluster on a buffer
# of its own. The tree builder left leaves up to 150 um across, with up to
# 131 ps of clock slew at TT, and leaves 50 um across still saw 62 ps.
set split 0
set nets [concat [list $core_net $hclk_net] [lmap iterm $gate_pins {[[$iterm getInst] findITerm GCLK] getNet}]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      continue
    } elseif {[string match BUF* $master] || [string match ICG* $master]} {
      set next [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$next ne "NULL"} {
        lappend nets $next
      }
    } elseif {[$iterm isClocked]} {
      lappend registers $iterm
    }
  }
  if {![llength $registers]} {
    continue
  }
  set places [lmap iterm $registers {lrange [$iterm getAvgXY] 1 2}]
  if {[place_span [concat $places [list [lrange [[driver_iterm $net] getAvgXY] 1 2]]]] <= 40} {
    continue
  }
  dict for {k members} [place_clusters $registers [expr {max(1, int(ceil([place_span $places] / 30.0)))}]] {
    lassign [mean_place [lmap iterm $members {lrange [$iterm getAvgXY] 1 2}]] x y
    set buffer [clock_buffer clkbuf_split$split BUFx8_ASAP7_75t_SL $x $y]
    [$buffer findITerm A] connect $net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect [output_net $buffer]
    }
    incr split
  }
}
detailed_placement
puts "clock: $split leaves split off wide ones"

# Time the bare trees in shift mode
# Balance in shift mode, where scan_clk reaches every sink of both trees
# through the test clock muxes. One balance then covers core skew, the hclk
# port registers and hold between the trees. The shift constraints are read,
# and the clocks propagated by hand, before any port delay refers to a clock
# pin, because such a delay cannot be replaced later in the session.
read_sdc [lindex $sdc_files 1]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read a pin's scan_clk arrival at SS in ps
# The figure is midway between the early and late arrivals.
proc pin_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times scan_clk ss]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times scan_clk ss]]
}

# Map an instance pin to its STA pin
proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Read the lane's mean insertion at SS
set handle [open [lindex $macro_extra_files 0]]
set lane_insertion [lindex [regexp -all -inline {[-0-9.]+} [lindex [split [string trim [read $handle]] "\n"] end]] end]
close $handle

# List the register tree's taps
# A tap is a net between the root buffer and the leaves, kept with its driver
# arrival and pin places. Leaf nets are left out, because an SRAM leaf hung on
# a register leaf became its latest sink and left the leaf's 30 registers up
# to 98 ps early.
proc tree_taps {start} {
  sta::worst_slack_cmd max
  set taps {}
  set nets [list $start]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set places {}
    set leaf 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {![string match BUF* [[$inst getMaster] getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
        set leaf 1
      }
      lappend places [$inst getLocation]
      if {[regexp {^clkbuf_(lane_trunk|feed_\S+)$} [$inst getName]]} {
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    if {!$leaf} {
      dict set taps $net [list [pin_arrival [iterm_pin $driver]] $places]
    }
  }
  return $taps
}

# Pick the tap that best meets a goal
# The estimate adds the branch delay and about 0.5 ps/um of wire to the tap's
# nearest pin, and a tap takes at most three branches. Every tap is searched,
# because taps within 40 um alone left a gate cluster 104 ps late and moved
# the tree's target 49 ps later.
proc best_tap {x y goal delay} {
  set best ""
  set best_error 0
  dict for {net tap} $::taps {
    lassign $tap arrival places
    if {$arrival eq "" || [dict exists $::tap_uses $net] && [dict get $::tap_uses $net] >= 3} {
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
    set error [expr {abs($arrival + $delay + 0.5 * $distance - $goal)}]
    if {$best eq "" || $error < $best_error} {
      set best [list $net $nearest]
      set best_error $error
    }
  }
  dict incr ::tap_uses [lindex $best 0]
  return $best
}

# Collect the clock sinks below a net
proc sinks_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[string match BUF* $master] || [string match ICG* $master]} {
        set next [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } elseif {[[$inst getMaster] isBlock] || [$iterm isClocked]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Add a feed buffer above a leaf
# The feed is placed at the tap and drives the long wire to the leaf beside
# its sinks. With the leaf itself at the tap, an SRAM pair's clock pins saw up
# to 260 ps of slew at TT.
proc feed_buffer {leaf} {
  lassign [[$leaf getInst] getLocation] x y
  set feed [clock_buffer clkbuf_feed_[[$leaf getInst] getName] BUFx12_ASAP7_75t_SL $x $y]
  $leaf connect [output_net $feed]
  return [$feed findITerm A]
}

# Give each SRAM pair a leaf
set branches {}
dict for {bank pins} $sram_pins {
  lassign [mean_place [lmap iterm $pins {lrange [$iterm getAvgXY] 1 2}]] x y
  set buffer [clock_buffer clkbuf_sram_pair$bank BUFx12_ASAP7_75t_SL $x $y]
  foreach iterm $pins {
    $iterm connect [output_net $buffer]
  }
  lappend branches [list [feed_buffer [$buffer findITerm A]] $pins 50.0 [list $x $y]]
}

# Give each cluster of ten gates a leaf
# About 70% of the registers are gated. On a tree of their own the gates sat
# seven buffers below the root, and the gated registers came 166 ps late.
set clusters [place_clusters $gate_pins [expr {max(1, round([llength $gate_pins] / 10.0))}]]
dict for {k members} $clusters {
  lassign [mean_place [lmap iterm $members {lrange [$iterm getAvgXY] 1 2}]] x y
  set buffer [clock_buffer clkbuf_gates$k BUFx12_ASAP7_75t_SL $x $y]
  foreach iterm $members {
    $iterm connect [output_net $buffer]
  }
  lappend branches [list [feed_buffer [$buffer findITerm A]] [sinks_below [output_net $buffer]] 120.0 [list $x $y]]
}
puts "clock: [llength $gate_pins] clock gates in [dict size $clusters] clusters"

# Hang each branch on the register tree
# Aim each tap 10 ps ahead of the register mean, because the balance can delay
# a leaf but cannot speed it up. The second pass picks the taps again with the
# branch delays measured on the first.
foreach pass {1 2} {
  sta::worst_slack_cmd max
  set goal [expr {[mean_clock_arrival scan_clk ss] - 10}]
  set taps [tree_taps $root_net]
  set tap_uses [dict create]
  foreach branch $branches {
    lassign $branch iterm ends delay centre
    if {$pass > 1} {
      set delay [dict get $measured $iterm]
      $iterm disconnect
    }
    lassign [best_tap {*}$centre $goal $delay] net place
    $iterm connect $net
    [$iterm getInst] setLocation {*}$place
  }
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set measured [dict create]
  set errors {}
  foreach branch $branches {
    lassign $branch iterm ends delay centre
    set arrivals [lmap end $ends {
      set arrival [pin_arrival [iterm_pin $end]]
      if {$arrival eq ""} {
        continue
      }
      set arrival
    }]
    set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set measured $iterm [expr {$arrival - [pin_arrival [iterm_pin $iterm]]}]
    lappend errors [expr {$arrival - $goal}]
  }
  puts [format "clock: pass %d, SRAM pairs and gate clusters %.1f to %.1f ps from the goal of %.1f ps" $pass \
    [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors] $goal]
}

# Collect the sinks below both mux outputs
# A sink is a register or SRAM clock pin, or a lane's core_clk pin counted
# with the lane insertion, and it lists the buffers and gates above it. Sinks
# beside a node, or a leaf buffer's delay ahead of the latest sink on their
# net, form a group node that can be delayed on its own. A leaf that the tree
# builder stretched over a long wire spread its sinks by 50 ps.
proc clock_sinks {} {
  sta::worst_slack_cmd max
  set sinks {}
  set ::group_loads [dict create]
  set stack [list [list $::core_net {} core] [list $::hclk_net {} hclk]]
  while {[llength $stack]} {
    set stack [lassign $stack item]
    lassign $item net above tree
    set mixed 0
    set direct {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]] && $pin eq "CLK"} {
        set mixed 1
        set out [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]
        set next [[$inst findITerm $out] getNet]
        if {$next ne "NULL"} {
          lappend stack [list $next [concat $above [list $iterm]] $tree]
        }
      } elseif {[$master isBlock] || [$iterm isClocked]} {
        set arrival [pin_arrival [iterm_pin $iterm]]
        if {$arrival eq ""} {
          continue
        }
        if {[$master getName] eq "avg_lane"} {
          set arrival [expr {$arrival + $::lane_insertion}]
        }
        if {[regexp $::late_pattern [string map {\\ {}} [$inst getName]]]} {
          set arrival [expr {$arrival - $::late_skew}]
        }
        lappend direct [list $arrival $iterm [$inst getName]]
      }
    }
    if {![llength $direct]} {
      continue
    }
    set latest [tcl::mathfunc::max {*}[lmap entry $direct {lindex $entry 0}]]
    foreach entry $direct {
      lassign $entry arrival iterm name
      set nodes $above
      if {$mixed || $arrival <= $latest - $::group_delay + $::tolerance} {
        dict lappend ::group_loads [$net getName] $iterm
        lappend nodes [list group [$net getName]]
      }
      lappend sinks [list $arrival $nodes $tree $name]
    }
  }
  return $sinks
}

# Clock the bank result registers 40 ps late
# The A stage missed setup by 44 ps at SS in run top-route-third (73
# endpoints, mostly into result_data), while the paths out of result_data,
# into the write queue and the port data, had 280 ps or more to spare. The
# result registers have their own clock gate, and their arrivals count 40 ps
# less in the balance.
set late_pattern {\.u_bank\.result_(data|address)\[}
set late_skew 40.0

# Set the balance tolerance and delay cells
# The SS delays in ps are estimates until the first round measures them.
set tolerance 4.0
set delay_cells [dict create BUFx2_ASAP7_75t_SL 18.0 BUFx2_ASAP7_75t_L 24.0 BUFx2_ASAP7_75t_R 32.0]
set delay_buffers [dict create]

# Set the group leaf cell
# A delay cell would drive a whole group too slowly.
set group_cell BUFx8_ASAP7_75t_SL
set group_delay 18.0
set group_buffers {}

# Balance every sink to the latest core sink
# Each node is delayed by what all sinks below it lack, less what the nodes
# above it already add. The chain at the node input uses the largest cell that
# overshoots by no more than the tolerance, and covers at most three quarters
# of a large lack per round, so that a few rounds settle every leaf without
# passing the target. Smaller drives in place of delay cells overshot and
# raised the target for the whole tree. The hclk tree goes to the same target.
# Buffers are the only means, because the tree builder ignores
# set_clock_latency on pins.
for {set round 1} {$round <= 10} {incr round} {
  set sinks [lsort -real -index 0 [clock_sinks]]
  if {$round == 1} {
    set target [tcl::mathfunc::max {*}[lmap sink $sinks {expr {[lindex $sink 2] eq "core" ? [lindex $sink 0] : 0}}]]
  }
  foreach tree {core hclk} {
    set arrivals [lmap sink $sinks {expr {[lindex $sink 2] eq $tree ? [lindex $sink 0] : [continue]}}]
    puts [format "clock: balance round %d, %s tree, %d sinks from %.1f to %.1f ps against %.1f ps, %d delay buffers, %d group leaves" \
      $round $tree [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      $target [dict size $delay_buffers] [llength $group_buffers]]
  }
  foreach sink [concat [lrange [lmap sink $sinks {expr {[lindex $sink 2] eq "core" ? $sink : [continue]}}] 0 2] [lrange $sinks end-1 end]] {
    set path [lmap node [lindex $sink 1] {expr {[lindex $node 0] eq "group" ? "group" : [[[$node getInst] getMaster] getName]}}]
    puts [format "clock:   %s %.1f ps below %s" [lindex $sink 3] [lindex $sink 0] [join $path " "]]
  }

  # Measure the delay cells inserted so far
  set sums [dict create]
  dict for {name cell} $delay_buffers {
    set inst [$block findInst $name]
    set delay [expr {[pin_arrival [iterm_pin [$inst findITerm Y]]] - [pin_arrival [iterm_pin [$inst findITerm A]]]}]
    dict lappend sums $cell $delay
  }
  dict for {cell delays} $sums {
    dict set delay_cells $cell [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
  set delays [lmap name $group_buffers {
    set inst [$block findInst $name]
    expr {[pin_arrival [iterm_pin [$inst findITerm Y]]] - [pin_arrival [iterm_pin [$inst findITerm A]]]}
  }]
  if {[llength $delays]} {
    set group_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }

  # Find each node's latest sink and depth
  set latest [dict create]
  set parent [dict create]
  set depth [dict create]
  foreach sink $sinks {
    lassign $sink arrival above
    set previous ""
    set level 0
    foreach node $above {
      if {![dict exists $latest $node] || [dict get $latest $node] < $arrival} {
        dict set latest $node $arrival
      }
      dict set parent $node $previous
      dict set depth $node [incr level]
      set previous $node
    }
  }

  # Delay the nodes from the root down
  # A lack too small for any cell is carried down to the nodes below.
  set carried [dict create]
  set inserted 0
  set order [lsort -integer -index 1 [lmap node [dict keys $latest] {list $node [dict get $depth $node]}]]
  foreach node [lmap item $order {lindex $item 0}] {
    set lack [expr {max(0.0, $target - [dict get $latest $node])}]
    set above [dict get $parent $node]
    if {$above ne ""} {
      set lack [expr {$lack - max(0.0, $target - [dict get $latest $above]) + [dict get $carried $above]}]
    }
    dict set carried $node 0.0
    if {$lack < $tolerance} {
      dict set carried $node $lack
      continue
    }

    # Give a group its own leaf buffer
    # The buffer's input is a node that the next round can delay.
    if {[lindex $node 0] eq "group"} {
      if {$lack < $group_delay - $tolerance} {
        continue
      }
      set loads [dict get $group_loads [lindex $node 1]]
      lassign [mean_place [lmap iterm $loads {lrange [$iterm getAvgXY] 1 2}]] x y
      set buffer [clock_buffer clkbuf_group[llength $group_buffers] $group_cell $x $y]
      [$buffer findITerm A] connect [[lindex $loads 0] getNet]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect [output_net $buffer]
      }
      lappend group_buffers [$buffer getName]
      incr inserted
      continue
    }

    # Chain delay cells at the node input
    set inst [$node getInst]
    set cell ""
    dict for {name delay} $delay_cells {
      if {$delay <= $lack + $tolerance && ($cell eq "" || $delay > [dict get $delay_cells $cell])} {
        set cell $name
      }
    }
    if {$cell eq ""} {
      dict set carried $node $lack
      continue
    }
    set count [expr {max(1, int(0.75 * $lack / [dict get $delay_cells $cell]))}]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set buffer [clock_buffer clkbuf_balance[dict size $delay_buffers] $cell $x $y]
      [$buffer findITerm A] connect [$node getNet]
      $node disconnect
      $node connect [output_net $buffer]
      dict set delay_buffers [$buffer getName] $cell
      incr inserted
    }
  }
  if {!$inserted} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "clock: delay cells at SS:[join [lmap {cell delay} $delay_cells {format { %s %.1f ps} $cell $delay}] {,}]"

# Reorder the scan chains leaf by leaf
source scripts/scan_reorder.tcl
detailed_placement
estimate_parasitics -placement

# Repair hold in shift mode
# scan_clk clocks both trees here, so the hclk-to-core paths that the
# functional mode leaves to synchronizers must hold. The other ports are false
# paths for hold during this repair only, because their delays still count
# from the ideal edge. The functional and final shift repairs cover them.
set other_inputs [get_ports [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] scan_en]]
set_false_path -hold -from $other_inputs
set_false_path -hold -to [all_outputs]

# Time scan_en from the register nearest the mean
# A reference pin gives each corner its own mean arrival, as sign-off counts
# it. A single number cannot, because the FF mean of 340 ps launched scan_en
# 154 ps ahead of the SS mean, and the repair then started from -160 ps on SE
# pins at SS.
unset_input_delay -clock scan_clk [get_ports scan_en]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_en]
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin 10
set_dont_use $hold_delay_cells
unset_path_exceptions -hold -from $other_inputs
unset_path_exceptions -hold -to [all_outputs]
detailed_placement

# Return to the functional mode
# Keep scan_clk defined, because deleting it deletes scan_en's delay and
# OpenSTA fails some time after a delay with a reference pin is deleted. With
# scan_mode low it reaches no register. The functional constraints are read
# again so that the port budgets count from the measured arrival.
unset_output_delay -clock scan_clk [get_ports scan_out*]
unset_case_analysis [get_ports rx_fclk*]
set clock_tree_built 1
read_sdc [lindex $sdc_files 0]
estimate_parasitics -placement

# Buffer scan_mode and the reordered chains
# Give each lane's scan_mode pin its own buffer first, because repair left a
# 200 um wire along the lanes with 1.3 ns of slew at lane 7 (the lane pins
# have no slew limit of their own). scan_mode is freed from case analysis for
# this repair alone, because repair skips such nets.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "avg_lane"} {
    continue
  }
  set iterm [$inst findITerm scan_mode]
  lassign [$iterm getAvgXY] ok x y
  set name [string trimright scan_mode_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y) + 2 * $row_height}]
  $buffer setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement

# Repair setup at SS, then hold at every corner
# Hold at the SRAM inputs gets 30 ps of uncertainty instead of 8, because the
# M4 routes to their pins took up to 16 ps of hold back from the placement
# estimate. 50 ps added hold buffers in the channels, which must stay under
# 55% density.
repair_timing -setup -setup_margin 0 -repair_tns 100
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "is_clock"]
set_clock_uncertainty -hold 30 $sram_clock_pins
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin 10
set_dont_use $hold_delay_cells
unset_clock_uncertainty -hold $sram_clock_pins
detailed_placement

# Repair shift hold again, ports included
# The functional repairs move the register arrivals against the shift mean,
# and a pulse programmer input then missed shift hold by 2 ps at FF. Each shift
# input gets its sign-off delay from the register nearest the mean as an added
# delay, because the functional delays with reference pins cannot be replaced.
# With scan_mode low afterwards, neither mode's delays reach the other's
# registers.
estimate_parasitics -placement
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports rx_fclk*]
set shift_inputs [get_ports {scan_in* pp_* dma_ready hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}]
set_input_delay -add_delay {*}[at_mean_arrival scan_clk] -min 0 $shift_inputs
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin 10
set_dont_use $hold_delay_cells
set_case_analysis 0 [get_ports scan_mode]
unset_case_analysis [get_ports rx_fclk*]
detailed_placement
