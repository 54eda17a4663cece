# avg_top settings

# Name the design
set top_module avg_top
set sdc_files {constraints/avg_top_func.sdc constraints/avg_top_shift.sdc}

# Read the lane and SRAM views
# The SRAM has only a typical view, which stands in at every corner.
set fakeram_dir $::env(FLOW_HOME)/platforms/asap7
set lane_views [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]/avg_lane/views
set macro_lefs [list $lane_views/avg_lane.lef $fakeram_dir/lef/fakeram_256x64.lef]
set macro_libs_slow [list $lane_views/avg_lane_slow.lib $fakeram_dir/lib/NLDM/fakeram_256x64.lib]
set macro_libs_typical [list $lane_views/avg_lane_typical.lib $fakeram_dir/lib/NLDM/fakeram_256x64.lib]
set macro_libs_fast [list $lane_views/avg_lane_fast.lib $fakeram_dir/lib/NLDM/fakeram_256x64.lib]
# Merge the lane layout into the GDS
# The SRAM has an abstract only, so its cell may be empty.
set macro_gds [list [file dirname $lane_views]/6_final.gds]
set gds_allow_empty fakeram_256x64
# Read the lane insertion for the clock balance
set macro_extra_files [list $lane_views/avg_lane_insertion.txt]

# Set the tap cell
set tap_cell TAPCELL_ASAP7_75t_L

# Set the routing layers
set min_route_layer M2
set max_route_layer M7

# Place at 48% density
# This leaves room for the tree and hold buffers, to keep every region at 55%
# or less after the tree.
set place_density 0.48
set threads 8

# Map the logic in one round of ABC
# ABC relaxes every path up to the slowest one it maps, and each further round
# restructures from that relaxed mapping. The lane's three rounds turned u_regs'
# 32-bit counters into chains of 16 OR gates and u_sum's quad add into a ripple
# of majority gates, and the top's slowest path took 844 ps without wires. One
# round gave 0.7% less cell area and 83 ps of slack on the slowest register
# path (from dma_ready) where three rounds left 4 ps, both at SS with ideal
# clocks.
set synth_abc_script flow/avg_top/abc.script

# Map the readout first with the lane's three rounds
# Mapped in one round with the rest, the readout overflowed the global route
# at its output fence (162 edges after 50 passes), and three other readout
# placements did not cure it (run top-route-seventh).
set synth_abc_groups {avg_readout flow/common/abc_speed.script}

# Keep per-bank and per-lane register copies
set synth_unmerged_registers {*u_bank.* *u_sched.* *lane_rst_n* *u_readout.request_side*}
