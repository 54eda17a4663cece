# avg_top scan shift mode

set scan_period 10000.0

# Create the shift clock
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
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

# Hold the converter clocks. Each lane's own clock mux then takes scan_clk from its core_clk pin, which
# the lane views cannot show, so their rx_fclk arcs must stay idle.
set_case_analysis 0 [get_ports rx_fclk*]

# Drive the inputs and load the outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM by 10% each way, because its only view is typical
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Count port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Time the chains and every functional port against the shift clock
set shift_inputs [get_ports {scan_en scan_in* pp_* dma_ready hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata* rx_data* rx_frame*}]
set_input_delay {*}$scan_outside -max 2500 $shift_inputs
set_input_delay {*}$scan_outside -min 0 $shift_inputs
set_output_delay {*}$scan_outside -max 2500 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

