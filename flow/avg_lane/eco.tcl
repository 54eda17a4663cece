# avg_lane ECO settings

# Repair to zero slack
# Hold was already repaired to 20 ps in the route stage, and the ECO mends
# only what extraction reads below zero.
set eco_setup_margin 0
set eco_hold_margin 0

# Repair shift hold to 12 ps
# The route stage uses the functional constraints, where the paths between
# rx_fclk and core_clk have no hold check. In shift mode scan_clk clocks both
# sides, and a Gray pointer bit into its synchronizer held by only 2.6 ps at
# FF in sign-off. Flat timing reads hold inside a partition 4 to 6 ps worse
# than the partition alone, which the 12 ps margin covers.
set eco_shift_hold_margin 12
