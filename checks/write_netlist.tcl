# Netlist and placement parasitics of a database

set level $::env(CHECK_LEVEL)
set db_file $::env(CHECK_DB)
set out $::env(CHECK_OUT)

# Load the level settings
set ::env(FLOW_LEVEL) $level
set ::env(FLOW_LIB_DIR) [file normalize $::env(FLOW_LIB_DIR)]
source flow/common/kit.tcl
source flow/$level/setup.tcl
if {![file exists $db_file]} {
  puts "write_netlist: FAIL no database $db_file"
  exit 1
}

# Load the database with the SS Liberty
suppress_message STA 1212
suppress_message STA 1111
define_corners ss
foreach lib [concat [kit_libs SS] $macro_libs_slow] {
  read_liberty -corner ss $lib
}
read_db $db_file
set block [ord::get_db_block]
puts "write_netlist: $level from $db_file, [llength [$block getInsts]] instances"

# Leave out cells without a signal pin (taps, fill, decap)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
file mkdir [file dirname $out]
write_verilog -remove_cells $physical $out.v

# Estimate parasitics from placement
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $out.spef
puts "write_netlist: wrote $out.v and $out.spef"
