# Abstract and timing view of a hardened level, at one corner

set input_db $::env(FLOW_OUT)/$::env(FLOW_VIEWS_FROM).odb
set corner $::env(FLOW_CORNERS)
set corner_name [dict get {ss slow tt typical ff fast} $corner]
set writing_views 1
set clock_tree_built [expr {$::env(FLOW_VIEWS_FROM) ne "3_place"}]
source flow/common/load.tcl
set views $out/views
file mkdir $views

# Parasitics of the database as it stands
if {[file exists $out/parasitics/$corner.spef]} {
  read_spef $out/parasitics/$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${top_module}_$corner_name -cell_name $top_module $views/${top_module}_$corner_name.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$top_module.lef
}
puts "views: $views/${top_module}_$corner_name.lib written"
