# SLVT share of each level's netlist

set passed 0
set failed 0

# Set the specification's limit
set max_share_pct 28.0

proc judge {ok text} {
  if {$ok} {
    puts "slvt_share: pass $text"
    incr ::passed
  } else {
    puts "slvt_share: FAIL $text"
    incr ::failed
  }
}

# Read the arguments
set out [lindex $argv 0]
set levels [lrange $argv 1 end]
if {[llength $levels] == 0} {
  judge 0 "no LEVEL=NETLIST given"
}
file mkdir [file dirname $out]
set figures [open $out w]
puts $figures "level,netlist,cells,slvt_cells,slvt_pct,limit_pct"

foreach level $levels {
  lassign [split $level =] design netlist
  if {![file exists $netlist]} {
    judge 0 "$design: no netlist $netlist"
    continue
  }
  puts "slvt_share: $design from $netlist"

  # Strip comments from the netlist
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text "" text
  regsub -all -line {//.*$} $text "" text

  # Count kit cells by flavour
  # Every statement must be a declaration, assignment or instance, so that
  # nothing is skipped unread.
  set flavours [dict create L 0 R 0 SL 0]
  set others 0
  set unread {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^(module|input|output|inout|wire|reg|assign|supply0|supply1|endmodule)\M} $statement]} {
      continue
    }
    if {![regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $statement -> cell]} {
      lappend unread [string range $statement 0 60]
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavour]} {
      dict incr flavours $flavour
    } else {
      incr others
    }
  }
  if {[llength $unread] > 0} {
    judge 0 "$design: [llength $unread] statements not read, the first: [lindex $unread 0]"
    continue
  }

  set cells [tcl::mathop::+ {*}[dict values $flavours]]
  if {$cells == 0} {
    judge 0 "$design: no kit cell in $netlist"
    continue
  }
  set slvt [dict get $flavours SL]
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "slvt_share: %s: %d LVT, %d RVT, %d SLVT cells, %d other instances left out" \
    $design [dict get $flavours L] [dict get $flavours R] $slvt $others]
  judge [expr {$share <= $max_share_pct}] \
    [format "%s: SLVT %.1f%% of %d cells (limit %.0f%%)" $design $share $cells $max_share_pct]
  puts $figures [format "%s,%s,%d,%d,%.1f,%.0f" $design $netlist $cells $slvt $share $max_share_pct]
}
close $figures
puts "slvt_share: figures in $out"
puts "slvt_share: $passed passed, $failed failed"
exit [expr {$failed > 0}]
