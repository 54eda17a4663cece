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

# Route the ECO under the default rules
# On the routed top read back from its database (run top-route-sixth), the
# ECO's detailed route found 1,888 metal spacing markers on M1 and M2 between
# the clock tree's 300 root and gate nets, which carry the tree's
# double-spacing rules, and the rails or the clock cells' own pins, where the
# route stage had left no marker; it stopped twice on DRT-1231.
set eco_clear_ndr 1
