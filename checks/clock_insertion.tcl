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

# Judge the latest sink and the skew
# Skew is the spread of the sinks' arrivals, each taken midway between its
# early and late arrival, as sign-off takes port skew. The latest late to
# earliest early figure is reported beside it: it applies the opposite 5%
# derates to the whole shared trunk of two sinks, which no timing path sees.
set mean [expr {$middle_sum / $count}]
set skew [expr {$middle_max - $middle_min}]
set spread [expr {$late_max - $early_min}]
judge [expr {$late_max <= $max_insertion_ps}] \
  [format "insertion at most %.1f ps (limit %.0f) over %d sinks" $late_max $max_insertion_ps $count]
judge [expr {$skew <= $max_skew_ps}] \
  [format "skew %.1f ps, %.1f to %.1f ps midway between early and late (limit %.0f)" \
    $skew $middle_min $middle_max $max_skew_ps]
puts [format "clock_insertion: mean insertion %.1f ps, late arrivals %.1f to %.1f ps, latest late to earliest early %.1f ps" \
  $mean $late_min $late_max $spread]

# Keep the latest and earliest sinks and the figures
set handle [open $out.rpt w]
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
  [format %.1f $late_max] [format %.1f $early_min] [format %.1f $skew] [format %.1f $spread] [format %.1f $mean]] ,]
close $handle
puts "clock_insertion: figures in $out.csv, latest and earliest sinks in $out.rpt"
puts "clock_insertion: session $passed passed, $failed failed"
