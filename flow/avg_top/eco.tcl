# avg_top ECO settings

# Repair setup to 3 ps of slack and hold to 1 ps in both modes
# In run release-1.4 the ECO repaired to zero: the flow read -0.0 ps of hold
# at FF where sign-off found -0.004 ps (func) and -0.005 ps (shift), and it
# read -11.4 ps of setup where sign-off found -12.7 ps. A shift-mode repair
# costs another incremental route, so its margin is kept to what covers that
# gap.
set eco_setup_margin 3
set eco_hold_margin 1
set eco_shift_hold_margin 1

# Repair slew and load to 10% under the limits
# The margin covers the gap between the flow's and sign-off's extractions.
# Sign-off found 5 pins at up to 0.375 ns against 0.32 ns at SS on the routed
# top (run top-route-third).
set eco_slew_margin 10
set eco_cap_margin 10

# Route the ECO under the default rules
# Clear the clock nets' double-spacing rules, because the ECO's detailed route
# found 1,888 M1 and M2 spacing markers between the tree's 300 root and gate
# nets and the rails or clock cell pins, and stopped twice on DRT-1231 (run
# top-route-sixth). The route stage had left no marker there.
set eco_clear_ndr 1

# Pull late core_clk registers toward the mean
# Sign-off holds core_clk port registers within 44.4 ps of the mean register
# arrival at each corner. In run top-route-eleventh the readout's dma_slot
# registers came out 56.5 ps late at SS, behind two balance delay buffers,
# because two routed nets above them were 25 ps slower than estimated. In
# run release-1.2 the scheduler's slot_count registers also stood 56.1 ps
# late, on leaves shared with other late registers. The functional pass
# removes balance buffers, nearest the register first, while every register
# below one is later than the goal and none would end up more than the goal
# early.
set port_skew_goal 20.0
set eco_always_edit 1

# Count the banks' result registers 40 ps early
# The clock stage aims them 40 ps late for the setup of their saturating add.
set late_aimed_registers {\.u_bank\.result_(data|address)\[}
set late_aim 40.0
set port_inputs {pp_* dma_ready}
set port_outputs {dma_data* dma_valid dma_last dma_slot*}

# Find the core_clk port registers
proc port_registers {} {
  set registers [dict create]
  # Read each search's paths before the next search frees them
  foreach search [list [list -from [get_ports $::port_inputs] -endpoint_path_count 1] \
                       [list -to [get_ports $::port_outputs] -endpoint_path_count 20 -unique_paths_to_endpoint]] {
    foreach path [find_timing_paths {*}$search -path_delay max -group_path_count 100000] {
      foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[get_property $pin is_port]} {
          continue
        }
        set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
        if {$clock_pin ne ""} {
          dict set registers [[[sta::sta_to_db_pin $clock_pin] getInst] getName] $clock_pin
        }
      }
    }
  }
  return $registers
}

# Read a pin's core_clk arrival at SS in ps
proc core_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk ss]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times core_clk ss]]
}

# Collect the clocked instances below a buffer
proc clock_cone {buffer} {
  set sinks {}
  set stack [list [[$buffer findITerm Y] getNet]]
  while {[llength $stack]} {
    set stack [lassign $stack net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master]} {
        lappend stack [[$load findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend stack [[$load findITerm GCLK] getNet]
      } else {
        lappend sinks [$load getName]
      }
    }
  }
  return $sinks
}

# Remove delay buffers above late registers
proc balance_port_registers {} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival core_clk ss]
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set arrival [core_arrival $iterm]
    if {$arrival eq ""} {
      continue
    }
    set name [[$iterm getInst] getName]
    set offset [expr {$arrival - $mean}]
    if {[regexp $::late_aimed_registers [string map {\\ {}} $name]]} {
      set offset [expr {$offset - $::late_aim}]
    }
    dict set arrivals $name $offset
  }
  set ports [port_registers]
  set offsets [lmap name [dict keys $ports] {
    expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : [continue]}
  }]
  puts [format "eco: %d core_clk port registers from %+.1f to %+.1f ps of the registers' mean %.1f ps at SS, %d registers in all" \
    [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean [dict size $arrivals]]

  # Walk up from each late register
  set removed {}
  dict for {name offset} $arrivals {
    if {$offset <= $::port_skew_goal} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm CLK]
    while {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set buffer [$driver getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        break
      }
      set cone [clock_cone $buffer]
      set late_cone 1
      foreach sink $cone {
        if {![dict exists $arrivals $sink] || [dict get $arrivals $sink] <= $::port_skew_goal} {
          set late_cone 0
          break
        }
      }
      if {!$late_cone} {
        break
      }
      set input [$buffer findITerm A]
      if {[string match clkbuf_balance* [$buffer getName]]} {
        set delay [expr {[core_arrival $iterm] - [core_arrival $input]}]
        set least [tcl::mathfunc::min {*}[lmap sink $cone {dict get $arrivals $sink}]]
        if {$least - $delay < -$::port_skew_goal} {
          break
        }
        # Move the loads up and delete the buffer
        set in_net [$input getNet]
        set out_net [[$buffer findITerm Y] getNet]
        foreach load [$out_net getITerms] {
          if {[$load getInst] ne $buffer} {
            $load disconnect
            $load connect $in_net
          }
        }
        lappend removed "[$buffer getName] ([format %.1f $delay] ps above [llength $cone] registers)"
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out_net
        foreach sink $cone {
          dict set arrivals $sink [expr {[dict get $arrivals $sink] - $delay}]
        }
        sta::worst_slack_cmd max
        set iterm [lindex [lmap load [$in_net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}] 0]
        continue
      }
      set iterm $input
    }
  }
  puts "eco: [llength $removed] clock delay buffers taken out above late registers[expr {[llength $removed] ? ": [join $removed {, }]" : ""}]"

  # Reload the parasitics as the pass began
  # The estimator stops on the removed nets otherwise (EST-0104).
  if {[llength $removed]} {
    estimate_parasitics -placement
    foreach corner $::corners {
      read_spef -corner $corner $::out/$::eco_from.spef
    }

    # Repair setup and hold on the new arrivals
    # The pass chose its repairs on the routed figures, before this step.
    set ::repair_setup 1
    set ::repair_hold 1
  }
}

# Clock the registers behind dma_ready's load enable later
# dma_ready's budget starts its paths 355 ps after the mean register clock,
# and they fan out through the readout's load enable to 90 registers under
# the DMA pins: dma_valid, dma_last, dma_data, the FIFO count and read
# select, and the output index. In run release-1.4 they missed setup by
# 12.7 ps at SS in sign-off after this pass had repaired what it could on
# the data side. When they miss setup after routing, the functional pass
# moves these registers on each clock leaf to a leaf of their own behind one
# delay cell, and then repairs setup and hold on the new arrivals. It does so
# only where the paths that leave the registers have 40 ps of setup to spare,
# dma_ready's hold at FF has 25 ps, since the shift pass repairs hold
# without guarding setup and would otherwise buffer the port itself, and the
# latest of the registers stays 35 ps or less after the registers' mean at
# SS with the cell's delay, counted as 20 ps, added. Sign-off holds port
# registers within 44.4 ps of the mean, and in run release-1.5 a BUFx2 SLVT
# cell here left dma_data registers 48.9 ps late and their clock slew at
# 66.6 ps at TT, against 60 ps. The stronger BUFx4f SLVT cell replaces it.
# On that run's routed top the registers already stood up to 19.3 ps after
# the mean, so the step now leaves them, and the setup repair read +4.5 ps
# on the estimated routes (tried outside the build, stopped before the
# detailed route). Neither change has been built.
set ready_registers {\.u_readout\.(dma_(data\[|valid_reg|last_reg)|read_select\[|fifo_count\[|out_index\[)}
set ready_delay_cell BUFx4f_ASAP7_75t_SL
set ready_delay_estimate 20.0
set ready_out_spare 40.0
set ready_hold_spare 25.0
set ready_late_limit 35.0

# Read the worst slack of some paths in ps
# A path whose endpoint matches skip is passed over.
proc worst_path_slack {skip args} {
  foreach path [find_timing_paths {*}$args -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $path endpoint]
    if {$skip ne "" && ![get_property $pin is_port] && [regexp $skip [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    return [get_property $path slack]
  }
  return ""
}

proc delay_ready_registers {} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set ready [get_ports dma_ready]
  set setup [worst_path_slack "" -from $ready -path_delay max -corner ss]
  if {$setup eq "" || $setup >= $::eco_setup_margin} {
    puts "eco: dma_ready setup $setup ps at SS, its registers' clock left as routed"
    return
  }

  # Collect the registers' clock pins by net
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {[regexp $::ready_registers [string map {\\ {}} [$inst getName]]]} {
      set iterm [$inst findITerm CLK]
      dict lappend leaves [[$iterm getNet] getName] $iterm
    }
  }
  set clock_pins [get_pins [lmap iterm [concat {*}[dict values $leaves]] {
    format "%s/CLK" [[$iterm getInst] getName]
  }]]
  set mean [mean_clock_arrival core_clk ss]
  set latest [tcl::mathfunc::max {*}[lmap iterm [concat {*}[dict values $leaves]] {
    set arrival [core_arrival $iterm]
    expr {$arrival eq "" ? -1e9 : $arrival - $mean}
  }]]
  puts [format "eco: dma_ready's registers at most %+.1f ps of the registers' mean %.1f ps at SS" $latest $mean]
  if {$latest + $::ready_delay_estimate > $::ready_late_limit} {
    puts "eco: no room under the port skew, dma_ready's registers' clock left as routed"
    return
  }
  set out [worst_path_slack $::ready_registers -from $clock_pins -path_delay max -corner ss]
  set hold [worst_path_slack "" -from $ready -path_delay min -corner ff]
  puts [format "eco: dma_ready setup %.1f ps at SS and hold %.1f ps at FF; %d registers on %d clock leaves, %s of setup on the paths that leave them" \
    $setup $hold [llength [concat {*}[dict values $leaves]]] [dict size $leaves] \
    [expr {$out eq "" ? "no path" : [format "%.1f ps" $out]}]]
  if {($out ne "" && $out < $::ready_out_spare) || $hold < $::ready_hold_spare} {
    puts "eco: too little to spare, dma_ready's registers' clock left as routed"
    return
  }

  # Give the registers on each leaf a delay cell of their own
  set master [[ord::get_db] findMaster $::ready_delay_cell]
  set k 0
  dict for {name iterms} $leaves {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] ok px py
      set x [expr {$x + $px / [llength $iterms]}]
      set y [expr {$y + $py / [llength $iterms]}]
    }
    set buffer [odb::dbInst_create $block $master clkbuf_ready$k]
    set net [odb::dbNet_create $block clkbuf_ready${k}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $name]
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr k
  }

  # Reload the parasitics, then repair on the new arrivals
  estimate_parasitics -placement
  foreach corner $::corners {
    read_spef -corner $corner $::out/$::eco_from.spef
  }
  sta::worst_slack_cmd max
  puts [format "eco: %d delay cells above dma_ready's registers; dma_ready setup %.1f ps at SS and hold %.1f ps at FF" $k \
    [worst_path_slack "" -from $ready -path_delay max -corner ss] [worst_path_slack "" -from $ready -path_delay min -corner ff]]
  set ::repair_setup 1
  set ::repair_hold 1
}

# Run once when the functional global route starts
# Hooking the incremental global route lets the pass reroute the changed nets
# with its own.
proc balance_port_registers_once {command code result op} {
  if {$::eco_mode eq "func" && [string match "*-start_incremental*" $command] && ![info exists ::port_registers_balanced]} {
    set ::port_registers_balanced 1
    balance_port_registers
    delay_ready_registers
  }
}
trace add execution global_route leave balance_port_registers_once
