# avg_lane settings

# Name the design and SDC
set top_module avg_lane
set sdc_files {constraints/avg_lane_func.sdc constraints/avg_lane_shift.sdc}

# Leave the macro lists empty
set macro_lefs {}
set macro_libs_slow {}
set macro_libs_typical {}
set macro_libs_fast {}

# Set layers and density
set min_route_layer M2
set max_route_layer M5
set place_density 0.62

# Raise the hold margin to 20 ps
# Sign-off hold in the lane came out 7.8 ps under the 10 ps margin at FF, and
# flat timing reads hold inside a partition a few ps worse than alone. The
# margin keeps at least 5 ps inside the lane.
set hold_margin 20

# Set the thread count
set threads 6
