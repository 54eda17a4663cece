# Placement stage

set input_db $::env(FLOW_OUT)/2_floorplan.odb
source flow/common/load.tcl

# Apply level placement constraints
if {[file exists flow/$level/place.tcl]} {
  source flow/$level/place.tcl
}

# Place and stitch scan chains
global_placement -density $place_density -timing_driven -routability_driven -skip_io
source scripts/scan_stitch.tcl

# Buffer the ports
# Nets that the floorplan marked dont_touch keep the buffers that it placed.
buffer_ports

# Repair slew, cap and fanout
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup in two rounds
# Legalizing after the first round moves long wires enough to cost tens of
# picoseconds.
foreach round {1 2} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0 -repair_tns 100
  detailed_placement
}

# Mirror cells and check legality
optimize_mirroring
check_placement -verbose

# Connect supplies of new cells
global_connect

# Write reports, database and picture
estimate_parasitics -placement
source flow/common/report.tcl
stage_report 3_place
write_db $out/3_place.odb
write_def $out/3_place.def
exec $::env(PYTHON_EXE) scripts/layout_image.py $out/3_place.def $out/3_place.png $tech_lef {*}$cell_lefs {*}$macro_lefs
