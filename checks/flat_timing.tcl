# Flat setup and hold of one mode at one corner

set check_name flat_timing
source checks/flat_load.tcl
set out $::env(CHECK_OUT)
file mkdir [file dirname $out]

# Require parasitics and a built tree
judge [expr {$parasitics_read > 0 && $unannotated == 0}] \
  "$mode $corner parasitics: $parasitics_read files read, $unannotated drivers without"
judge $clocks_propagated "$mode $corner clocks propagated through the tree"

# Measure setup and hold
set row [list $mode $corner]
foreach {type side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e20} {
    judge 0 "$mode $corner $type: no constrained path"
    lappend row {} {}
    continue
  }
  judge [expr {$worst >= 0.0}] [format "%s %s %s: WNS %.1f ps, TNS %.1f ps" $mode $corner $type $worst $total]
  lappend row [format %.1f $worst] [format %.1f $total]
}

# Write the worst paths and figures
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $out.rpt
set handle [open $out.csv w]
puts $handle [join $row ,]
close $handle
puts "flat_timing: $mode $corner figures in $out.csv, paths in $out.rpt"
puts "flat_timing: session $passed passed, $failed failed"
