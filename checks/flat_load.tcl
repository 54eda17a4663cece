# Flat design of both levels at one corner

set design $::env(CHECK_DESIGN)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set sdc $::env(CHECK_SDC)
set ::env(FLOW_LIB_DIR) [file normalize $::env(FLOW_LIB_DIR)]
source flow/common/kit.tcl
suppress_msg 1212 1111

# Count each judged item
set passed 0
set failed 0
proc judge {ok text} {
  if {$ok} {
    puts "$::check_name: pass $text"
    incr ::passed
  } else {
    puts "$::check_name: FAIL $text"
    incr ::failed
  }
}

# Latest (max) or earliest (min) rising edge of a clock at a pin, in ps
# Only clock paths count. A pin behind a clock gate also carries the
# enable's data arrival, which the pin's own arrival property includes.
proc clock_arrival {pin clock side} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> name]} {
      continue
    }
    if {$name ne $clock} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
  }
  $paths finish
  return $found
}

# Stop at the first missing input
proc require_file {path what} {
  if {![file exists $path]} {
    error "no $what $path"
  }
}

# Check the netlists before the long Liberty read
foreach netlist $::env(CHECK_NETLISTS) {
  require_file $netlist netlist
}

# Read the kit cells and macros at the corner
# The lanes come in as netlists, so their abstract views are not read.
foreach lib [concat [kit_libs $corner] $::env(CHECK_MACRO_LIBS)] {
  require_file $lib Liberty
  read_liberty $lib
}

# Link every level's netlist under the top
foreach netlist $::env(CHECK_NETLISTS) {
  puts "$check_name: reading $netlist"
  read_verilog $netlist
}
link_design $design

# Refuse black boxes
set leaves [get_cells -hierarchical *]
set boxes 0
foreach inst $leaves {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  if {[get_property $inst liberty_cell] eq ""} {
    incr boxes
    puts "$check_name: no Liberty cell for [get_full_name $inst] ([get_property $inst ref_name])"
  }
}
if {$boxes > 0} {
  error "$boxes instances have neither a netlist nor a Liberty cell"
}
puts "$check_name: $design linked flat at $corner, [llength $leaves] instances"

# Read each level's parasitics
# A lower level's file is read once under each of its instances, and %C in
# a file name stands for the corner.
set parasitics_read 0
foreach entry $::env(CHECK_SPEFS) {
  lassign [split $entry =] module pattern
  set spef [string map [list %C $corner] $pattern]
  require_file $spef parasitics
  if {$module eq $design} {
    puts "$check_name: reading $spef"
    read_spef $spef
    incr parasitics_read
    continue
  }
  set copies [get_cells -hierarchical -quiet -filter "ref_name == $module" *]
  if {[llength $copies] == 0} {
    error "no instance of $module for $spef"
  }
  foreach inst $copies {
    puts "$check_name: reading $spef under [get_full_name $inst]"
    read_spef -path [get_full_name $inst] $spef
    incr parasitics_read
  }
}

# Count the drivers left without parasitics
if {$parasitics_read > 0} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "unreadable parasitic annotation report:\n$annotation"
  }
  puts "$check_name: $unannotated drivers without parasitics"
} else {
  set unannotated -1
  puts "$check_name: no parasitics read"
}

# Read the mode's constraints with propagated clocks
# Ideal clocks serve only to time a database that has no tree yet.
set clocks_propagated [expr {[info exists ::env(CHECK_CLOCKS)] ? $::env(CHECK_CLOCKS) ne "ideal" : 1}]
set ::clock_tree_built $clocks_propagated
require_file $sdc constraints
puts "$check_name: reading $sdc ($mode)"
read_sdc $sdc
puts "$check_name: clocks [expr {$clocks_propagated ? "propagated" : "ideal"}]"

# Search arrivals both ways, so that paths can be read at each pin
worst_slack -max
worst_slack -min
