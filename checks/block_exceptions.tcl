# Lower-level exceptions in the flat design

# Read a block SDC's clocks and exceptions
# The SDC runs in its own interpreter, where only the clock and exception
# commands record anything. Objects come back as kind:name.
proc read_block_exceptions {sdc} {
  set reader [interp create]
  $reader eval {
    rename source read_constraints
    proc source {args} {}
    proc unknown {args} {
      return ""
    }
    namespace eval sta {
      proc pin_sim_logic_value {args} {
        return X
      }
    }
    set clocks [dict create]
    set exceptions {}
    set unsupported {}

    proc objects {kind patterns} {
      lmap pattern $patterns {string cat $kind: $pattern}
    }
    proc get_ports {args} {
      objects port [lindex $args end]
    }
    proc get_pins {args} {
      objects pin [lindex $args end]
    }
    proc get_cells {args} {
      objects cell [lindex $args end]
    }
    proc get_nets {args} {
      objects net [lindex $args end]
    }
    proc get_full_name {object} {
      lindex [split $object :] 1
    }
    proc all_clocks {} {
      objects clock [dict keys $::clocks]
    }
    proc get_clocks {args} {
      set found {}
      foreach pattern [lindex $args end] {
        set names [lsearch -all -inline -glob [dict keys $::clocks] $pattern]
        lappend found {*}[expr {[llength $names] ? $names : [list $pattern]}]
      }
      objects clock $found
    }

    proc create_clock {args} {
      set name ""
      set sources [lindex $args end]
      set index [lsearch -exact $args -name]
      if {$index >= 0} {
        set name [lindex $args $index+1]
      }
      if {$name eq ""} {
        set name [get_full_name [lindex $sources 0]]
      }
      dict set ::clocks $name [lmap source $sources {get_full_name $source}]
    }

    proc record {command arguments} {
      set frame [info frame -2]
      set entry [dict create command $command line [dict get $frame line] flags {} value {} from {} to {} through {}]
      for {set k 0} {$k < [llength $arguments]} {incr k} {
        set word [lindex $arguments $k]
        switch -- $word {
          -from - -to - -through {
            incr k
            dict lappend entry [string range $word 1 end] {*}[lindex $arguments $k]
          }
          -setup - -hold - -start - -end - -ignore_clock_latency {
            dict lappend entry flags $word
          }
          default {
            if {[string is double -strict $word] && [dict get $entry value] eq ""} {
              dict set entry value $word
            } else {
              lappend ::unsupported "$command $word at line [dict get $frame line]"
            }
          }
        }
      }
      lappend ::exceptions $entry
    }
    foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
      proc $command {args} "record $command \$args"
    }
    foreach command {set_clock_groups set_disable_timing set_clock_sense} {
      proc $command {args} "lappend ::unsupported \"$command at line \[dict get \[info frame -1\] line\]\""
    }
  }
  $reader eval [list read_constraints $sdc]
  set result [list [$reader eval {set clocks}] [$reader eval {set exceptions}] [$reader eval {set unsupported}]]
  interp delete $reader
  return $result
}

# Read the comment paragraph above a line
proc reason_above {lines line} {
  set text {}
  for {set k [expr {$line - 2}]} {$k >= 0} {incr k -1} {
    set entry [string trim [lindex $lines $k]]
    if {$entry eq ""} {
      break
    }
    if {[string index $entry 0] eq "#"} {
      set text [linsert $text 0 [string trim [string range $entry 1 end]]]
    }
  }
  return $text
}

# Find the flat clocks at an instance port
proc clocks_at {instance port} {
  set pin [sta::find_pin $instance/$port]
  if {$pin eq "NULL"} {
    error "no pin $instance/$port"
  }
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load]} {
      lappend found {*}[lmap clock [get_property $other clocks] {get_full_name $clock}]
    }
  }
  $pins finish
  lsort -unique $found
}

# Apply a block SDC's exceptions to every instance
# Each exception keeps its clocks, mapped to the flat clocks at the instance's
# clock ports, and is narrowed to endpoints inside the instance so that it
# matches no other path. Every clock is looked up before the first exception
# is set, because each new exception makes the next clock query search the
# whole design again.
proc apply_block_exceptions {module sdc} {
  global check_name
  lassign [read_block_exceptions $sdc] clock_ports exceptions unsupported
  if {[llength $unsupported] > 0} {
    error "$sdc: no flat form for [join $unsupported {, }]"
  }
  set handle [open $sdc]
  set lines [split [read $handle] \n]
  close $handle
  set file [file tail $sdc]
  set instances [lmap inst [get_cells -hierarchical -quiet -filter "ref_name == $module" *] {get_full_name $inst}]
  puts "$check_name: [llength $exceptions] exceptions in $file for [llength $instances] instances of $module"
  if {[llength $exceptions] == 0} {
    return 0
  }

  # Map each block clock to the flat clocks at its ports
  set flat_clocks [dict create]
  foreach instance $instances {
    dict for {clock ports} $clock_ports {
      set found {}
      foreach port $ports {
        lappend found {*}[clocks_at $instance $port]
      }
      dict set flat_clocks [list $instance $clock] [lsort -unique $found]
    }
  }

  # Group registers by instance and flat clock
  set registers [dict create]
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    foreach instance $instances {
      if {[string first $instance/ $name] != 0} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      foreach clock [get_property $pin clocks] {
        dict lappend registers [list $instance [get_full_name $clock]] $cell
      }
      break
    }
  }

  # Build the flat exceptions
  set commands {}
  set reasons {}
  foreach exception $exceptions {
    set command [dict get $exception command]
    set line [dict get $exception line]
    set objects [concat [dict get $exception from] [dict get $exception to] [dict get $exception through]]
    set kinds [lsort -unique [lmap object $objects {lindex [split $object :] 0}]]

    # Leave port exceptions to the top, which times through the block ports
    if {"port" in $kinds} {
      puts "$check_name: $file line $line ($command to or from a port) left to the top"
      continue
    }
    if {$kinds ne "clock" || [llength [dict get $exception through]] > 0 || [llength [dict get $exception to]] == 0} {
      error "$sdc line $line: $command has no flat form, it must name clocks in -to and optionally -from"
    }

    set reason [reason_above $lines $line]
    if {[lindex $reason 0] ni $reasons} {
      lappend reasons [lindex $reason 0]
      puts "$check_name: $module reason: [join $reason { }]"
    }
    foreach instance $instances {
      set flat_from {}
      foreach object [dict get $exception from] {
        lappend flat_from {*}[dict get $flat_clocks [list $instance [lindex [split $object :] 1]]]
      }
      set flat_to {}
      foreach object [dict get $exception to] {
        lappend flat_to {*}[dict get $flat_clocks [list $instance [lindex [split $object :] 1]]]
      }
      set flat_from [lsort -unique $flat_from]
      set flat_to [lsort -unique $flat_to]
      if {([llength [dict get $exception from]] > 0 && [llength $flat_from] == 0) || [llength $flat_to] == 0} {
        error "$sdc line $line: no flat clock at the clock ports of $instance"
      }
      set endpoints {}
      foreach clock $flat_to {
        if {[dict exists $registers [list $instance $clock]]} {
          lappend endpoints {*}[dict get $registers [list $instance $clock]]
        }
      }
      if {[llength $endpoints] == 0} {
        error "$sdc line $line: no register of $instance on [join $flat_to {, }]"
      }
      set arguments [dict get $exception flags]
      if {[dict get $exception value] ne ""} {
        lappend arguments [dict get $exception value]
      }
      if {[llength $flat_from] > 0} {
        lappend arguments -from [get_clocks $flat_from]
      }
      lappend arguments -to $endpoints
      lappend commands [list $command $arguments]
      puts "$check_name: $instance: $command [dict get $exception flags] [dict get $exception value] -from {$flat_from} -to [llength $endpoints] registers on {$flat_to} ($file line $line)"
    }
  }

  # Apply them with the block's flags and values
  foreach entry $commands {
    lassign $entry command arguments
    $command {*}$arguments
  }
  return [llength $commands]
}
