# avg_lane ECO settings

# Repair to zero slack
# The route stage already repairs hold to 20 ps, so the ECO only mends what
# extraction reads below zero.
set eco_setup_margin 0
set eco_hold_margin 0

# Hold in shift mode to 12 ps
# The route stage repairs hold with the functional constraints, where the
# paths between rx_fclk and core_clk have no hold check. In shift mode
# scan_clk clocks both sides, and a Gray pointer bit into its synchronizer
# held by 2.6 ps at FF in sign-off. Flat timing reads hold inside a
# partition 4 to 6 ps worse than the partition alone, so the shift pass
# keeps 12 ps.
set eco_shift_hold_margin 12
