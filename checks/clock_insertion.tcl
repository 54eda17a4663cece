# core_clk insertion and skew over both levels

set check_name clock_insertion
source checks/flat_load.tcl
set out $::env(CHECK_OUT)
file mkdir [file dirname $out]

# The specification's limits, pin to sink at SS with the 5% derates
set max_insertion_ps 595.0
set max_skew_ps 100.0

# Require parasitics and a built tree
judge [expr {$parasitics_read > 0 && $unannotated == 0}] \
  "parasitics: $parasitics_read files read, $unannotated drivers without"
judge $clocks_propagated "clocks propagated through the tree"

# Collect the flop and macro clock pins on core_clk
# all_registers -clock also returns registers of other clocks here, so the
# clocks seen at each pin decide.
proc on_core_clk {pin} {
  expr {"core_clk" in [lmap clock [get_property $pin clocks] {get_full_name $clock}]}
}
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[on_core_clk $pin]} {
    lappend sinks $pin
  }
}
set flop_count [llength $sinks]
set macro_count 0
set macros_unclocked 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  set cell [get_property $inst ref_name]
  if {[regexp {_ASAP7_75t_[A-Z]+$} $cell]} {
    continue
  }
  incr macro_count
  set reached 0
  foreach pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] {
    if {[on_core_clk $pin]} {
      lappend sinks $pin
      incr reached
    }
  }
  if {$reached == 0} {
    puts "clock_insertion: macro [get_full_name $inst] ($cell) has no clock pin on core_clk"
    incr macros_unclocked
  }
}
judge [expr {$flop_count > 0 && $macros_unclocked == 0}] \
  "$flop_count flops and [expr {$macro_count - $macros_unclocked}] of $macro_count macros on core_clk"

# Measure the rising edge at each sink, late and early
# The arrival counts from the clock's source at the pin, so it includes the
# SDC's driving cell on the port.
set late_max -1e30
set late_min 1e30
set early_min 1e30
set middle_max -1e30
set middle_min 1e30
set middle_sum 0.0
set table {}
foreach pin $sinks {
  set late [clock_arrival $pin core_clk max]
  set early [clock_arrival $pin core_clk min]
  if {$late eq "" || $early eq "" || abs($late) > 1e20} {
    judge 0 "no core_clk arrival at [get_full_name $pin]"
    continue
  }
  set sink_late($pin) $late
  set sink_early($pin) $early
  set late_max [expr {max($late_max, $late)}]
  set late_min [expr {min($late_min, $late)}]
  set early_min [expr {min($early_min, $early)}]
  set middle [expr {($late + $early) / 2.0}]
  set middle_max [expr {max($middle_max, $middle)}]
  set middle_min [expr {min($middle_min, $middle)}]
  set middle_sum [expr {$middle_sum + $middle}]
  lappend table [list $late $early [get_full_name $pin]]
}
set count [llength $table]
if {$count == 0} {
  judge 0 "no sink has a core_clk arrival"
  puts "clock_insertion: session $passed passed, $failed failed"
  exit 1
}

# Tell whether a gate passes the clock as a buffer or inverter would
# The synthesized clock muxes are plain gates, so a gate passes when every
# other input is held by case analysis.
proc held_gate {inst pin} {
  set held 1
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other eq $pin || [$other is_pwr_gnd] || ![$other is_load] || [$other is_driver]} {
      continue
    }
    if {[sta::pin_sim_logic_value $other] ni {0 1}} {
      set held 0
    }
  }
  $pins finish
  return $held
}

# Walk the core_clk network from its port
# The timing graph joins the levels, so the walk crosses the lane pins
# without their hierarchical pins. A pin reached twice would make the common
# node ambiguous, so reconvergence fails the walk.
foreach pin $sinks {
  set is_sink($pin) 1
}
set root [sta::find_pin core_clk]
set order {}
set walk_faults 0
set stopped {}
set unjudged {}
set dead_ends 0
if {$root eq "NULL" || ![$root is_top_level_port]} {
  puts "clock_insertion: no core_clk port to walk from"
  incr walk_faults
} else {
  set parent($root) ""
  lappend order $root
}
for {set index 0} {$index < [llength $order]} {incr index} {
  set pin [lindex $order $index]
  set children($pin) {}
  if {[info exists is_sink($pin)]} {
    continue
  }
  set next {}
  set passes {}
  set constant 0
  set register 0
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    switch -- [$edge role] {
      wire {
        lappend next [$edge to_pin]
      }
      combinational {
        if {[$edge is_disabled_constant]} {
          incr constant
        } else {
          lappend passes [$edge to_pin]
        }
      }
      "Reg Clk to Q" - "Latch En to Q" {
        incr register
      }
    }
  }
  $edges finish

  # Pass the cell or end the branch
  if {[$pin is_driver]} {
    if {[llength $next] == 0} {
      incr dead_ends
    }
  } elseif {[llength $passes] > 0} {
    set inst [$pin instance]
    set cell [$inst liberty_cell]
    if {[$cell is_buffer] || [$cell is_inverter] || [regexp {^ICG} [$cell name]] || [held_gate $inst $pin]} {
      lappend next {*}$passes
    } else {
      puts "clock_insertion: walk cannot pass [get_full_name $pin] ([$cell name]), whose other inputs are not held"
      incr walk_faults
    }
  } elseif {$register > 0 || [get_property $pin is_register_clock]} {
    lappend unjudged $pin
  } elseif {$constant > 0} {
    lappend stopped $pin
  } else {
    set what [expr {[$pin is_top_level_port] ? "output port" : [[[$pin instance] liberty_cell] name]}]
    puts "clock_insertion: walk cannot pass [get_full_name $pin] ($what)"
    incr walk_faults
  }

  foreach child [lsort -unique $next] {
    if {[info exists parent($child)]} {
      puts "clock_insertion: walk reaches [get_full_name $child] twice"
      incr walk_faults
      continue
    }
    set parent($child) $pin
    lappend children($pin) $child
    lappend order $child
  }
}
foreach pin $stopped {
  puts "clock_insertion: case analysis stops core_clk at [get_full_name $pin]"
}
foreach pin $unjudged {
  puts "clock_insertion: [get_full_name $pin] is a register clock pin but not a flop or macro sink"
}
puts "clock_insertion: walk met [llength $order] pins, $dead_ends tree outputs without a load"

# Read both arrivals at every pin of the walk
set missing 0
foreach pin $order {
  if {[info exists is_sink($pin)]} {
    continue
  }
  set late [clock_arrival $pin core_clk max {rise fall}]
  set early [clock_arrival $pin core_clk min {rise fall}]
  if {$late eq "" || $early eq "" || abs($late) > 1e20} {
    if {$missing < 10} {
      puts "clock_insertion: no core_clk arrival at tree pin [get_full_name $pin]"
    }
    incr missing
    continue
  }
  set node_late($pin) $late
  set node_early($pin) $early
}
incr walk_faults $missing

# Check that the walk reached every sink
set unreached 0
foreach pin $sinks {
  if {![info exists parent($pin)]} {
    if {$unreached < 10} {
      puts "clock_insertion: walk does not reach [get_full_name $pin]"
    }
    incr unreached
  }
}
incr walk_faults $unreached
judge [expr {$walk_faults == 0}] \
  "walk from the core_clk port reached [expr {[llength $sinks] - $unreached}] of [llength $sinks] sinks through [llength $order] pins, $missing pins without an arrival"

# Find the worst pair below each branching pin
# Each pin keeps its sinks' latest late and earliest early arrival. At a
# branching pin the latest late of one child is paired with the earliest
# early of another, less that pin's own late to early difference, which is
# the credit for the path the pair shares.
set skew_ocv -1e30
set worst {}
foreach pin [lreverse $order] {
  if {[info exists is_sink($pin)]} {
    if {[info exists sink_late($pin)]} {
      set summary($pin) [list $sink_late($pin) $pin $sink_early($pin) $pin]
    }
    continue
  }
  set branches {}
  foreach child $children($pin) {
    if {[info exists summary($child)]} {
      lappend branches [list $child {*}$summary($child)]
    }
  }
  if {[llength $branches] == 0} {
    continue
  }
  set by_late [lsort -real -decreasing -index 1 $branches]
  set by_early [lsort -real -increasing -index 3 $branches]
  set summary($pin) [concat [lrange [lindex $by_late 0] 1 2] [lrange [lindex $by_early 0] 3 4]]
  if {[llength $branches] < 2 || ![info exists node_late($pin)]} {
    continue
  }
  set credit [expr {$node_late($pin) - $node_early($pin)}]
  foreach late_branch [lrange $by_late 0 1] {
    foreach early_branch [lrange $by_early 0 1] {
      lassign $late_branch late_child late late_sink
      lassign [lrange $early_branch 3 4] early early_sink
      set early_child [lindex $early_branch 0]
      if {$late_child eq $early_child} {
        continue
      }
      set skew [expr {$late - $early - $credit}]
      if {$skew > $skew_ocv} {
        set skew_ocv $skew
        set worst [list $late_sink $early_sink $pin $credit]
      }
    }
  }
}

# Judge the latest sink and the skew
# Skew is the latest late arrival of one sink less the earliest early arrival
# of another, less the credit at their last common pin. The nominal figure
# takes each sink midway between early and late, where the derates cancel.
set mean [expr {$middle_sum / $count}]
set skew_nominal [expr {$middle_max - $middle_min}]
set spread [expr {$late_max - $early_min}]
judge [expr {$late_max <= $max_insertion_ps}] \
  [format "insertion at most %.1f ps (limit %.0f) over %d sinks" $late_max $max_insertion_ps $count]
if {[llength $worst] == 0} {
  judge 0 "skew at 5% OCV not measured, as no two sinks meet at a branching pin"
  set skew_ocv 0.0
  set worst_lines {}
} else {
  lassign $worst late_sink early_sink common credit
  judge [expr {$skew_ocv <= $max_skew_ps}] \
    [format "skew %.1f ps at 5%% OCV with the common path credit removed (limit %.0f)" $skew_ocv $max_skew_ps]
  set worst_lines [list \
    [format "late %.1f ps at %s" $sink_late($late_sink) [get_full_name $late_sink]] \
    [format "early %.1f ps at %s" $sink_early($early_sink) [get_full_name $early_sink]] \
    [format "common pin %s, late %.1f ps, early %.1f ps, credit %.1f ps" \
      [get_full_name $common] $node_late($common) $node_early($common) $credit]]
  foreach line $worst_lines {
    puts "clock_insertion: worst pair $line"
  }
}
puts [format "clock_insertion: nominal skew %.1f ps, %.1f to %.1f ps midway between early and late" \
  $skew_nominal $middle_min $middle_max]
puts [format "clock_insertion: mean insertion %.1f ps, late arrivals %.1f to %.1f ps, latest late to earliest early %.1f ps" \
  $mean $late_min $late_max $spread]

# Keep the worst pair, the latest and earliest sinks and the figures
set handle [open $out.rpt w]
foreach line $worst_lines {
  puts $handle "worst pair $line"
}
if {[llength $worst] > 0} {
  foreach sink [lrange $worst 0 1] {
    puts $handle "\nbranch from the common pin to [get_full_name $sink]"
    puts $handle [format "%10s %10s  %s" late_ps early_ps pin]
    set branch {}
    for {set pin $sink} {$pin ne $common} {set pin $parent($pin)} {
      set branch [linsert $branch 0 $pin]
    }
    foreach pin [linsert $branch 0 $common] {
      if {[info exists is_sink($pin)]} {
        puts $handle [format "%10.1f %10.1f  %s" $sink_late($pin) $sink_early($pin) [get_full_name $pin]]
      } else {
        puts $handle [format "%10.1f %10.1f  %s" $node_late($pin) $node_early($pin) [get_full_name $pin]]
      }
    }
  }
  puts $handle ""
}
puts $handle [format "%10s %10s %10s  %s" middle_ps late_ps early_ps sink]
set ranked [lsort -real -decreasing -index 0 [lmap entry $table {
  lassign $entry late early name
  list [expr {($late + $early) / 2.0}] $late $early $name
}]]
foreach entry [concat [lrange $ranked 0 19] [lrange $ranked end-19 end]] {
  lassign $entry middle late early name
  puts $handle [format "%10.1f %10.1f %10.1f  %s" $middle $late $early $name]
}
close $handle
set handle [open $out.csv w]
puts $handle [join [list $mode $corner $count $flop_count $macro_count \
  [format %.1f $late_max] [format %.1f $early_min] [format %.1f $skew_ocv] [format %.1f $spread] [format %.1f $mean] \
  [format %.1f $skew_nominal]] ,]
close $handle
puts "clock_insertion: figures in $out.csv, worst pair and the latest and earliest sinks in $out.rpt"
puts "clock_insertion: session $passed passed, $failed failed"
