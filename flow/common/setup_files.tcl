# Files named by a level's settings, for the stage hashes

lassign $argv level kind
source flow/$level/setup.tcl
if {$kind eq "sdc"} {
  puts $sdc_files
} else {
  puts [lsort -unique [concat $macro_lefs $macro_libs_slow $macro_libs_typical $macro_libs_fast]]
}
