# avg_top ECO settings

# Repair to zero slack
set eco_setup_margin 0
set eco_hold_margin 0

# Repair slew and load to 10% under their limits
# On the routed top before its ECO, sign-off found 5 pins up to 0.375 ns
# against 0.32 ns at SS (run top-route-third), on its own extraction, so the
# repair keeps a margin for the difference between the two extractions.
set eco_slew_margin 10
set eco_cap_margin 10
