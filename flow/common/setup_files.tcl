# Level files for stage hashes

lassign $argv level kind
source flow/$level/setup.tcl
if {$kind eq "sdc"} {
  puts $sdc_files
} else {
  if {![info exists macro_extra_files]} {
    set macro_extra_files {}
  }
  if {![info exists macro_gds]} {
    set macro_gds {}
  }
  puts [lsort -unique [concat $macro_lefs $macro_libs_slow $macro_libs_typical $macro_libs_fast $macro_extra_files $macro_gds]]
}
