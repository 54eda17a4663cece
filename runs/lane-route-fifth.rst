Lane route, fifth pass
======================

This pass took the lane from its placement through a new clock tree,
routing and GDS in a side folder, to clear the fourth pass's two open items,
and ran the timing group of sign-off on it (``--only timing``). The lane was
then rebuilt by make and signed off whole.

The rx tree's middle level is taken out, so that its leaves hang on the root
and the rx registers' mean comes one level sooner, near the capture flops'
early leaf. The route stage's slew margin rises from 20% to 30%.

::

    clock: 2 middle rx buffers taken out
    route: after repair round 1 worst setup slack 9.3 ps, hold slack 8.2 ps
    route: detailed route done in 2233 s, 0 DRC markers
    PASS  slack        33 of 33 items passed
    PASS  corners      11 of 11 items passed

.. list-table::
   :header-rows: 1

   * - Lane, sign-off timing
     - Fourth pass
     - Fifth pass
   * - Capture flops to rx registers' mean at SS (ps)
     - 47.8 (limit 44.4)
     - 42.6
   * - Slew misses
     - 2 at FF
     - none
   * - Setup at SS / hold at FF (ps)
     - +8.1 / +5.9
     - +3.8 / +2.2

Electrical and clocks failed only because the pending rows for the fourth
pass's misses found nothing, so the rows are removed. The flow's own report
reads -22.1 ps, which is the free ``scan_en`` timed at the core period, as
in the fourth pass.

Whole run
---------

The lane was then built again with ``make lane-final lane-views`` from the
committed flow at six threads. Its tree, routed and final databases came out
byte for byte equal to those of the side folder, and so did the three timing
views and the LEF. ``signoff run signoff/avg_lane.toml --record -j 4`` on
them passed every check in both modes at SS, TT and FF::

    PASS  slack        33 of 33 items passed, 563 s
    PASS  clocks       13 of 13 items passed, 959 s
    PASS  drc          3 of 3 items passed, 1561 s
            note: the deck ran on 36 of the die's 80 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1608 s
    SIGNOFF PASS avg_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The figures are setup +3.8 ps at SS, hold +2.2 ps at FF, 14.72 mW and
103,179 um of wire (runs/signoff.csv). The deck ran on 36 of the 80 windows,
as the command does for a die of this size, so 44 windows were not checked.
The register mean insertion written beside the views is 128.1 ps at SS.

The stage hashes showed one weakness of the flow: the GDS and SPEF carry the
date they were written, so a final stage that is run again gives new content
and makes the views and every top stage that reads the lane's GDS stale,
although nothing else changed.

.. image:: lane-route-fifth/avg_lane_final.png
   :width: 120
