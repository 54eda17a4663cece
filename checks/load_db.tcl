# Database of one level with its SS Liberty

# Load the kit and level settings
set ::env(FLOW_LEVEL) $level
if {![info exists ::env(FLOW_LIB_DIR)]} {
  set ::env(FLOW_LIB_DIR) [file normalize build/lib]
}
source flow/common/kit.tcl
source flow/$level/setup.tcl

# Read the SS Liberty, quieting known warnings
suppress_message STA 1212
suppress_message STA 1111
define_corners ss
foreach lib [concat [kit_libs SS] $macro_libs_slow] {
  read_liberty -corner ss $lib
}
read_db $db_file
