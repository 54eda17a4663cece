# avg_lane clock trees

set block [ord::get_db_block]
set core_net [$block findNet core_clk]

# Detach the gates and scan mux
# The clock gates and the scan clock mux are taken off core_clk. The tree
# builder drives every sink that is not a register from a separate tree
# behind one more buffer, which cost the registers about 45 ps at SS. They are
# put back on the finished tree below.
set gate_pins {}
set mux_pins {}
foreach iterm [$core_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_pins $iterm
  } elseif {[[$iterm getMTerm] getName] ne "CLK"} {
    lappend mux_pins $iterm
  }
}
foreach iterm [concat $gate_pins $mux_pins] {
  $iterm disconnect
}
puts "clock: [llength $gate_pins] clock gates and [llength $mux_pins] scan mux pins taken off core_clk"

# Build the core, gated and rx trees
# SLVT buffers and leaves of up to 30 sinks keep the register tree four
# buffers deep, inside the 190 ps insertion budget at SS. The tree is about
# 1% of the cells, and the SLVT share stays far below its limit.
set clock_nets {core_clk rx_clk}
foreach iterm $gate_pins {
  lappend clock_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -clk_nets [join $clock_nets " "] \
  -root_buf BUFx12_ASAP7_75t_SL -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 40 \
  -sink_clustering_buffer BUFx12_ASAP7_75t_SL -repair_clock_nets

# Remove the middle rx level
# The leaves are hung on the root, so that the mean arrival at the rx
# registers comes one level sooner. It then stays within 5% of the period of
# the capture flops, whose leaf skips the tree (below).
set rx_root [[$block findInst clkbuf_0_rx_clk] findITerm Y]
set rx_root_net [$rx_root getNet]
set middle {}
foreach iterm [$rx_root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend middle $inst
  }
}
foreach inst $middle {
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $rx_root_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "clock: [llength $middle] middle rx buffers taken out"

# Hang the gates on the root
# The gates stand near the middle of the lane, where the root is placed, and
# a gate with its two-level tree then matches the three buffers below the
# root.
set root_net ""
foreach iterm [$core_net getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set root_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
foreach iterm $gate_pins {
  $iterm connect $root_net
}
puts "clock: gates hung on [$root_net getName]"

# Hang the scan mux on the port net
# In scan mode the mux clocks the 13 capture flops, whose converter inputs the
# tester may change right after the mean register clock arrival. From a leaf
# their clock came 189 ps too late for hold on those inputs, and from the root
# buffer still 107 ps. Ahead of the root it comes before the register clock,
# and the lockup latch where the chain leaves them absorbs that skew in shift.
foreach iterm $mux_pins {
  $iterm connect $core_net
  puts "clock: [[$iterm getInst] getName] hung on [$core_net getName]"
}

# Upsize the capture clock mux
# Behind the mux and three levels of the rx tree, the capture flops missed
# scan-mode hold by 71 ps at SS. The mux gates are upsized, and the flops get
# a leaf straight on the mux that skips the two upper rx levels.
set rx_net [$block findNet rx_clk]
set mux_cells {}
foreach iterm [$rx_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set mux [$iterm getInst]
    lappend mux_cells $mux
    foreach input [$mux getITerms] {
      set net [$input getNet]
      if {[$input isInputSignal] && $net ne "NULL"} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            foreach pin [[$driver getInst] getITerms] {
              if {[$pin getNet] eq $core_net} {
                lappend mux_cells [$driver getInst]
              }
            }
          }
        }
      }
    }
  }
}
foreach inst [lsort -unique $mux_cells] {
  set name [regsub {x[0-9]+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] x2_ASAP7_75t_SL]
  $inst swapMaster [[ord::get_db] findMaster $name]
  puts "clock: [$inst getName] resized to $name"
}

# Put the capture flops on one leaf
set captures {}
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match u_capture.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend captures [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
set leaf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] clkbuf_capture]
set capture_net [odb::dbNet_create $block clknet_capture]
$capture_net setSigType CLOCK
[$leaf findITerm A] connect $rx_net
[$leaf findITerm Y] connect $capture_net
foreach iterm $captures {
  $iterm disconnect
  $iterm connect $capture_net
}
$leaf setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
  [expr {[tcl::mathfunc::max {*}$ys] + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
$leaf setPlacementStatus PLACED
puts "clock: [llength $captures] capture flops on [$capture_net getName]"

# Legalize the new leaf
detailed_placement

# Read the SDC again with the tree built
# The clocks are then propagated, and the port budgets count from the
# measured arrival.
set clock_tree_built 1
read_sdc [lindex $sdc_files 0]
estimate_parasitics -placement

# Repair setup at SS, then hold at FF
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
