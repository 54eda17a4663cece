Lane route, first pass
======================

This run took the placed lane through its clock tree, routing, fill and GDS
(``make lane-cts lane-route lane-final``), and then ran the timing and layout
groups of sign-off on it.

Clock tree
----------

The first tree put the registers behind an extra split buffer (the seven
clock gates and the scan mux gate counted as sinks), loaded the clock port
with up to 27 fF and ran five LVT buffers deep. The lane's clock script now
takes the gates off the root, builds the register tree, the gated trees and
the rx tree in one run with SLVT BUFx12 buffers, and hangs the gates on the
root's output net. All 13 capture flops share one rx leaf.

.. list-table::
   :header-rows: 1

   * - core_clk at SS
     - First tree
     - This tree
     - After route
   * - Insertion, early to late with derates (ps)
     - 197.1 to 266.7
     - 141.8 to 183.4
     - 123.7 to 165.2
   * - Skew, derates off (ps)
     - not measured
     - 25.4
     - not measured
   * - Setup WNS / TNS (ps)
     - -4.3 / -8.6
     - -0.9 / -1.1
     - -6.9 / -6.9
   * - Hold WNS at FF (ps)
     - not measured
     - +10.1
     - +7.4

Insertion is inside the 190 ps budget. Skew misses the lane's 20 ps share by
5.4 ps, mostly from the second buffer level (4.7 ps) and uneven leaf loads
(7.7 ps).

Routing and layout
------------------

Global routing on M2 to M5 had no overflow (M3 at 41.8%). Timing on the
global routes fell to -70.9 ps over 107 endpoints, and one round of repair
brought it to -0.1 ps before detailed routing. Detailed routing took 43
minutes and cleared its markers (4297, 428, 1, 0). The GDS was streamed with
the platform's layer map, with the cells kept as instances.

::

    report: 5_route worst setup slack -6.9 ps, TNS -6.9 ps, 24246 cells, SLVT 1.0%

.. image:: lane-route-first/avg_lane_final.png
   :width: 120

Sign-off
--------

``signoff run`` with ``--only timing,layout`` on this layout ended in
``SIGNOFF FAIL ... failed: power, ir, slack, electrical``. Placement, grid,
parasitics, corners, routing (6 of 6), clocks, constraints and exceptions
passed. The misses:

* func at SS misses setup by 6.9 ps on one filter product register.
* ``scan_en`` has no buffer. It drives 2.2 pF with a slew of 34.8 ns, so
  shift mode misses setup by 8 to 9.6 ns on the scan enables. The func
  constraints hold it by case analysis, so port buffering and repair skip it.
  It needs its own buffer tree at placement.
* Shift mode misses hold by up to 189 ps on ``rx_data`` into the capture
  flops, which were not repaired for that mode.
* Power and IR drop could not run. The lane's bench is the top's, which
  simulates the SRAMs, and the lane's configuration named no model for them.
  It now lists the SRAM macro, which has not been run yet.

DRC and LVS were not run. Each miss is open for the next run.
