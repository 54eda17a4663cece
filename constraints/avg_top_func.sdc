# avg_top functional mode

set core_period 888.9
set hclk_period 2500.0

# Create the clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
for {set lane 0} {$lane < 8} {incr lane} {
    create_clock -name rx_fclk$lane -period $core_period [get_ports "rx_fclk\[$lane\]"]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate them once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold both scan controls low, as in functional use, so that the clock muxes pass core_clk, hclk and rx_fclk
set_case_analysis 0 [get_ports scan_mode]
set flow_scan_free [expr {[info exists ::flow_scan_free] && $::flow_scan_free}]
if {!$flow_scan_free} {
    # Hold scan_en low as well. The flow sets ::flow_scan_free and leaves it free, so that repair
    # gives it a buffer tree and mends hold on the shift paths; it is then timed like the pulse programmer.
    set_case_analysis 0 [get_ports scan_en]
    # Hold the chain inputs too. They reach only scan inputs, which scan_en deselects, and shift mode times them.
    set_case_analysis 0 [get_ports scan_in*]
}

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

# Time the pulse programmer
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 400 [get_ports pp_*]
set_input_delay {*}$core_outside -min 0 [get_ports pp_*]
# Give the free chain inputs the whole core period in the flow. The free scan_en gets no delay here,
# so its paths are not timed in this mode, as in sign-off. Its buffers take about 3.6 ns at SS to reach
# over 10,000 pins, which only the shift period can carry, so the flow times and repairs it in shift mode.
if {$flow_scan_free} {
    set_input_delay {*}$core_outside 0 [get_ports scan_in*]
}

# Time the DMA engine
set_input_delay {*}$core_outside -max 355 [get_ports dma_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dma_ready]
set dma_outputs [get_ports {dma_data* dma_valid dma_last dma_slot*}]
set_output_delay {*}$core_outside -max 445 $dma_outputs
set_output_delay {*}$core_outside -min 0 $dma_outputs

# Time the AHB-Lite ports
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set hclk_outside [at_mean_arrival hclk]
set_input_delay {*}$hclk_outside -max 1100 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1100 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# Time the converter lanes at the rx_fclk pins
for {set lane 0} {$lane < 8} {incr lane} {
    set rx_names [list "rx_frame\[$lane\]"]
    for {set bit [expr {12 * $lane}]} {$bit < 12 * $lane + 12} {incr bit} {
        lappend rx_names "rx_data\[$bit\]"
    }
    set rx_inputs [get_ports $rx_names]
    set_input_delay -clock rx_fclk$lane -max [expr {$core_period - 280}] $rx_inputs
    set_input_delay -clock rx_fclk$lane -min 280 $rx_inputs
}

# Bound the core reset
# core_rst_n is asynchronous. It clears the two reset synchronizer stages, and through the last stage's clear
# arc it asserts the core, AHB link and lane resets at once. Bound it to one core_clk period so that both
# stages clear and every reset is asserted in the same cycle, and drop removal and hold because the release
# is synchronized.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Bound the AHB crossing
# Request, acknowledge and the alive flag pass two-stage synchronizers, and address, write data and read
# data are held from before the request until after the acknowledge. Bound every path to one core_clk
# period so that the held words settle before the request leaves its synchronizer, and drop hold because
# the receiving side never samples them while they change.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Bound the lane resets
# Each lane's rst_n comes from the lane's reset flop and the core reset synchronizer, and it clears the lane's
# rx reset synchronizer, so the lane views carry a recovery arc against rx_fclk at that pin. Bound the paths
# from those flops to rx_fclk to one period, as inside the lane, and drop removal because the release is
# synchronized. The exception names rx_fclk as its capture clock, so the core_clk setup and hold checks at the
# same pins stay timed, and in flat timing it covers only the rx reset synchronizers. Each lane's chain starts
# and ends on core_clk registers, so no other top path runs between core_clk and rx_fclk.
set lane_reset_sources [get_cells {lane_rst_n*_reg u_core_reset_sync.u_sync}]
set_max_delay $core_period -ignore_clock_latency -from $lane_reset_sources -to [get_clocks rx_fclk*]
set_false_path -hold -from $lane_reset_sources -to [get_clocks rx_fclk*]

# Bound the stitched chain outputs
# scan_out carries no function while scan_en is low, so it gets no budget here. Bound each output to one
# core_clk period so that it is still timed. The RTL ties it low until the flow stitches the chain.
foreach port [get_ports scan_out*] {
    if {[sta::pin_sim_logic_value [sta::find_pin [get_full_name $port]]] eq "X"} {
        set_max_delay $core_period -to $port
    }
}
