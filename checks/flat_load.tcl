# Flat design of both levels at one corner

set design $::env(CHECK_DESIGN)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set sdc $::env(CHECK_SDC)
set ::env(FLOW_LIB_DIR) [file normalize $::env(FLOW_LIB_DIR)]
source flow/common/kit.tcl
suppress_msg 1212 1111

# Count passes and failures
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

# Get a clock's latest or earliest rise at a pin in ps
# Only clock paths count, because a pin behind a clock gate also carries the
# enable's data arrival, which the pin's arrival property includes.
# Below an inverter the pin falls on the clock's rising edge, so a tree pin
# is read on both transitions, and the tags tell the edges apart.
proc clock_arrival {pin clock side {transitions rise}} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  foreach transition $transitions {
    set paths [$vertex path_iterator $transition $side]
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
  }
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
set lower_modules {}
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
  lappend lower_modules $module
  foreach inst $copies {
    puts "$check_name: reading $spef under [get_full_name $inst]"
    read_spef -path [get_full_name $inst] $spef
    incr parasitics_read
  }
}

# Count the loads that a pin drives
proc load_count {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $pins finish
  return $count
}

# Count the drivers left without parasitics
# Drivers with no load are listed apart and not counted, because they have no
# net to extract (the tree's clkload cells and unused input ports).
set unannotated -1
set unloaded 0
if {$parasitics_read > 0} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "unreadable parasitic annotation report:\n[string range $annotation 0 2000]"
  }
  set names [lmap line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set name
  }]
  if {[llength $names] != $listed + $partial} {
    error "parasitic annotation report lists [llength $names] drivers, not [expr {$listed + $partial}]"
  }
  set unannotated 0
  set unloaded_types [dict create]
  set handle [open $::env(CHECK_OUT).unannotated w]
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "no pin $name from the parasitic annotation report"
    }
    set instance [$pin instance]
    set type [expr {[$pin is_top_level_port] ? "port" : [get_property [get_cells [get_full_name $instance]] ref_name]}]
    set loads [load_count $pin]
    puts $handle "$name $type loads $loads"
    if {$loads == 0} {
      incr unloaded
      dict incr unloaded_types [expr {[regexp {(^|/)clkload\d+/} $name] ? "dummy clock loads (clkload)" : $type}]
    } else {
      incr unannotated
      if {$unannotated <= 10} {
        puts "$check_name: no parasitics on $name ($type, $loads loads)"
      }
    }
  }
  close $handle
  puts "$check_name: $listed unannotated and $partial partly annotated drivers, $unloaded of them without a load, list in $::env(CHECK_OUT).unannotated"
  dict for {type count} $unloaded_types {
    puts "$check_name: $count of them on $type"
  }
  puts "$check_name: $unannotated loaded drivers without parasitics"
} else {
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

# Carry block exceptions under their instances
source checks/block_exceptions.tcl
set sdc_dir [file dirname $sdc]
set block_exceptions 0
foreach module [lsort -unique $lower_modules] {
  set block_sdc $sdc_dir/${module}_$mode.sdc
  require_file $block_sdc constraints
  incr block_exceptions [apply_block_exceptions $module $block_sdc]
}
puts "$check_name: $block_exceptions exceptions carried from the lower levels' constraints"

# Search arrivals for max and min paths
worst_slack -max
worst_slack -min
