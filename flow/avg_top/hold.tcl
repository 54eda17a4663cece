# avg_top hold delay cells

# List the HB delay cells for hold repair
# Each hold repair of this level frees them for its own run. The kit bars them
# with the other fractional drives, and without them repair built its delays
# from BUFx2 chains. After the tree, 199 to 412 of these stood in each channel
# between the SRAM pairs, and four of the eight channels read over 55% (run
# top-route-seventh).
set hold_delay_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
