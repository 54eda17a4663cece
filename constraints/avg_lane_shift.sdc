# avg_lane scan shift mode

# Create the shift clock on the core_clk port
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Propagate it once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan_mode high, so that the clock muxes pass scan_clk to every flop. scan_en stays free:
# OpenSTA passes no edge through an ICG whose test pin is held at 1, which would leave the gated
# registers untimed, and with it free both shift and capture paths are timed at the shift period.
set_case_analysis 1 [get_ports scan_mode]

# Drive the inputs and load the outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Count port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Time every other port against the shift clock
set shift_inputs [get_ports {scan_en rst_n cfg_sel cfg_write cfg_addr* cfg_wdata* scan_in rx_data* rx_frame}]
set_input_delay {*}$scan_outside -max 2500 $shift_inputs
set_input_delay {*}$scan_outside -min 0 $shift_inputs
set_output_delay {*}$scan_outside -max 2500 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
