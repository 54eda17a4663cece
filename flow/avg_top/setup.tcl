# avg_top settings

# design
set top_module avg_top
set sdc_files {constraints/avg_top_func.sdc constraints/avg_top_shift.sdc}

# lanes and SRAMs, the SRAM with its typical view standing in at every corner
# The lane views come from the same build folder as the top
set fakeram_dir $::env(FLOW_HOME)/platforms/asap7
set lane_views [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]/avg_lane/views
set macro_lefs [list $lane_views/avg_lane.lef $fakeram_dir/lef/fakeram_256x64.lef]
set macro_libs_slow [list $lane_views/avg_lane_slow.lib $fakeram_dir/lib/NLDM/fakeram_256x64.lib]
set macro_libs_typical [list $lane_views/avg_lane_typical.lib $fakeram_dir/lib/NLDM/fakeram_256x64.lib]
set macro_libs_fast [list $lane_views/avg_lane_fast.lib $fakeram_dir/lib/NLDM/fakeram_256x64.lib]
# The lane's layout goes into the GDS; the SRAM has an abstract only
set macro_gds [list [file dirname $lane_views]/6_final.gds]
set gds_allow_empty fakeram_256x64
# The lane's register insertion, which the clock tree balances against
set macro_extra_files [list $lane_views/avg_lane_insertion.txt]

# floorplan
set tap_cell TAPCELL_ASAP7_75t_L

# placement and routing
set min_route_layer M2
set max_route_layer M7
# The placement density leaves room for the tree and hold buffers, so that
# every region stays at 55% or less after the tree
set place_density 0.48
set threads 8

# Map the logic in one round of ABC
# ABC recovers area on every path up to the delay of the slowest path that
# it maps, and each further round of restructuring starts from the relaxed
# mapping. With the three rounds of the lane's script, u_regs' 32-bit
# counters came out as chains of 16 OR gates and u_sum's quad add as a
# ripple of majority gates, and the synthesized top's slowest path took
# 844 ps without wires. One round gave 0.7% less cell area, and the slowest
# register path without wires, from the dma_ready input, 83 ps of slack
# where the three rounds left 4 ps (both timed at SS with ideal clocks).
set synth_abc_script flow/avg_top/abc.script

# Map the readout with the three rounds of the lane's script, ahead of the
# rest. Mapped in one round with the rest, the global route overflowed at
# the readout's output fence (162 edges after 50 passes), and none of three
# other placements of the readout cured it (run top-route-seventh).
set synth_abc_groups {avg_readout flow/common/abc_speed.script}

# Registers copied per bank or per lane on purpose, by cell name
set synth_unmerged_registers {*u_bank.* *u_sched.* *lane_rst_n* *u_readout.request_side*}
