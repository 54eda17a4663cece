# Final stage

# Read the ECO or route database
set input_from 5_route
if {[info exists ::env(FLOW_FINAL_FROM)]} {
  set input_from $::env(FLOW_FINAL_FROM)
}
set input_db $::env(FLOW_OUT)/$input_from.odb
source flow/common/load.tcl
source flow/common/report.tcl

# Fill every free site, blocked ones too
# The placement blockages are removed first. A site left empty under one
# leaves the wells beside it without a tap, and in run top-route-third that
# left 112 converter port buffers each in a well of its own. Plain fillers
# are used, because decaps added after routing can break spacing to wires.
set blockages [[ord::get_db_block] getBlockages]
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
puts "final: [llength $blockages] placement blockages removed before the fill"
set fillers {}
foreach flavour $flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# Write the database and DEF
# Both are written before extraction, which drops the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def

# Write the KLayout technology file
# It is written beside the DEF, because its LEF paths are relative to the
# DEF's folder.
set lyt $out/6_final.lyt
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $lyt \
  --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs --reference-dir $out

# Stream the GDS
# Cells and hardened blocks are merged from their GDS. A macro that the kit
# gives only as an abstract stays an empty cell of that name.
set cell_gds {}
foreach flavour $flavours {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
if {[info exists macro_gds]} {
  lappend cell_gds {*}$macro_gds
}
if {[info exists gds_allow_empty]} {
  set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
}
puts "final: streaming $out/6_final.gds"
exec klayout -zz -rd design_name=$top_module -rd in_def=$out/6_final.def \
  -rd in_files=[join $cell_gds " "] -rd seal_file= -rd out_file=$out/6_final.gds \
  -rd tech_file=$lyt -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Clear the GDS dates
# The 24 date bytes of every BGNLIB and BGNSTR record are zeroed. The top's
# stages hash the lane's GDS, and a dated stream would rerun them after every
# rebuild of the lane.
set handle [open $out/6_final.gds rb]
set stream [read $handle]
close $handle
set handle [open $out/6_final.gds r+b]
set position 0
set cleared 0
while {$position + 4 <= [string length $stream]} {
  binary scan $stream @${position}Sucu length type
  if {$length < 4} {
    break
  }
  if {($type == 0x01 || $type == 0x05) && $length == 28} {
    seek $handle [expr {$position + 4}]
    puts -nonewline $handle [binary format x24]
    incr cleared
  }
  incr position $length
}
close $handle
unset stream
puts "final: dates cleared in $cleared GDS records"

# Draw the layout picture
exec $::env(PYTHON_EXE) scripts/layout_image.py $out/6_final.def $out/6_final.png $tech_lef {*}$cell_lefs {*}$macro_lefs

# Extract parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef

# Clear the SPEF date
set handle [open $out/6_final.spef]
set parasitics [read $handle]
close $handle
regsub -line {^\*DATE .*$} $parasitics {*DATE ""} parasitics
set handle [open $out/6_final.spef w]
puts -nonewline $handle $parasitics
close $handle
unset parasitics

# Report on extracted parasitics
foreach corner $corners {
  read_spef -corner $corner $out/6_final.spef
}

# Read the SDC on the extracted parasitics
# Its port budgets take as reference the register nearest the mean clock
# arrival, chosen when it is read, as sign-off chooses it.
set clock_tree_built 1
read_sdc [lindex $sdc_files 0]
stage_report 6_final
foreach scene {ss ff} {
  report_clock_skew -scenes $scene >> $out/6_final.rpt
  report_clock_latency -scenes $scene >> $out/6_final.rpt
}
