# Load a level at one corner

source flow/common/kit.tcl
source flow/$level/setup.tcl
suppress_message STA 1212
suppress_message STA 1111
set corner_libs [dict create ss $macro_libs_slow tt $macro_libs_typical ff $macro_libs_fast]
define_corners $corner
foreach lib [concat [kit_libs [string toupper $corner]] [dict get $corner_libs $corner]] {
  read_liberty -corner $corner $lib
}
read_db $db_file
puts "handoff: $level from $db_file at [string toupper $corner], [llength [[ord::get_db_block] getInsts]] instances"
