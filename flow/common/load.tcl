# OpenROAD session set-up

set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source flow/common/kit.tcl
source flow/$level/setup.tcl
if {[info exists ::env(FLOW_SDC)] && $::env(FLOW_SDC) ne ""} {
  set sdc_files $::env(FLOW_SDC)
}
set_thread_count $threads

# Read Liberty at SS, TT and FF
# The views stage loads only the corner that it writes (FLOW_CORNERS).
set corners {ss tt ff}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
set macro_libs [dict create ss $macro_libs_slow tt $macro_libs_typical ff $macro_libs_fast]

# Silence two kit Liberty warnings
# The kit has timing groups on output pins (STA-1212), and its XOR and
# half-adder arcs differ between the FF and SS files (STA-1111).
suppress_message STA 1212
suppress_message STA 1111
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [kit_libs [string toupper $corner]] [dict get $macro_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}

# Read the database or netlist
if {[info exists input_db]} {
  read_db $input_db
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $input_netlist
  link_design $top_module
}

# Read the functional SDC
# The scan enable and chain inputs are left free, so that repair buffers them
# and mends hold on the shift paths. Timing views and sign-off hold them by
# case analysis.
set ::flow_scan_free [expr {![info exists writing_views]}]
read_sdc [lindex $sdc_files 0]

# Derate cells and nets by 5%
# Macros with only a typical view (the same file at SS and FF) are derated
# by 10%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach lib $macro_libs_slow {
  if {[lsearch -exact $macro_libs_typical $lib] < 0} {
    continue
  }
  set handle [open $lib]
  regexp {library\s*\(\s*"?([A-Za-z0-9_]+)} [read $handle 4096] -> library
  close $handle
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells $library/*]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells $library/*]
}

# Set wire RC with clocks on M5
# The platform's own clock estimate has far more resistance than M5.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Set dont-use cells and layers
set_dont_use $dont_use_cells
if {[info exists input_db]} {
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
}
