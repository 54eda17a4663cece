# Floorplan stage

set input_netlist $::env(FLOW_OUT)/1_synth.v
source flow/common/load.tcl

# Remove synthesis buffers
remove_buffers

# Swap in the scan flops
# The swap comes before the outline, which is sized from the larger scan
# cells.
source scripts/scan_swap.tcl

# Build the level's floorplan
source flow/$level/floorplan.tcl

# Spread the tie cells
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# Write area and database
report_design_area
write_db $out/2_floorplan.odb
