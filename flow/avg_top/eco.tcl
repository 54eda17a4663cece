# avg_top ECO settings

# Repair to zero slack
set eco_setup_margin 0
set eco_hold_margin 0

# Estimate the changed nets at 1.5 times the platform's wire resistance and
# capacitance in the functional pass
# The repair estimates every net that it changes from placement, and the
# routed nets came out far slower: in run release-1.0 a repair to zero read
# +0.5 ps on the estimate and -37.2 ps once routed and extracted, and a
# second round on the extracted parasitics went from -31.4 to -34.4 ps.
# The long nets of the point add run on M2 and M3 across the strip.
if {$eco_mode eq "func"} {
  set_wire_rc -signal -resistance [expr {1.5 * 3.23151e-02}] -capacitance [expr {1.5 * 1.73323e-01}]
}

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
