# Floorplan stage

set input_netlist $::env(FLOW_OUT)/1_synth.v
source flow/common/load.tcl

# Drop the buffers that synthesis added, since repair rebuilds them from
# placed wires
remove_buffers

# Swap in the scan flops before the outline is set, since they are larger
source scripts/scan_swap.tcl

# Outline, pins, macros, power grid and taps
source flow/$level/floorplan.tcl

# Spread the constant drivers
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

report_design_area
write_db $out/2_floorplan.odb
