Top route, fourth pass
======================

This pass built the top with make in the project's own build folder, against
the lane views of run lane-route-seventh, from commit a263666. Against run
top-route-third it changed three things:

* The row of converter port buffers under the lanes was filled with fixed
  fillers at the floorplan, in place of placement blockages over its free
  sites, so that the buffers' n-wells would join the row's taps (lvs wells
  failed on 112 of them in run top-route-third).
* The clock stage gave back a port buffer to each chain output that the
  scan reorder wires straight to its port.
* The clock stage's balance aimed each bank's result registers 40 ps after
  the other registers, as useful skew for the A stage's saturating add.

It stopped in the route stage, on the stage's own rule that detailed routing
starts only within 50 ps of met timing on the global routes.

Placement
---------

::

    floorplan: 112 converter port buffers (BUFx4f_ASAP7_75t_L) in a row at y = 1.35, 3231 fillers beside them
    report: 3_place worst setup slack -71.9 ps, TNS -115.4 ps, 39774 cells, SLVT 5.5%

Run top-route-third read -10.6 ps here. The global placer's log shows the
difference: with blockages it counted their 93.7 um2 as fixed area into
every fence (``GPL-0017 Fixed instances area: 93.749 um^2``), and with
fillers it counted 0. The fences then held the same registers with more
room around them. The synthesized netlist of this build also lists its
ports in another order than that of run top-route-third (the same cells
and nets), which changes the placer's start, so the two runs do not
isolate the fence effect. The worst path is ``u_sum.pair_i[3][2]`` to
``u_sum.quad_i[1][24]``, whose register stands 200 um west of its adder at
the north edge, behind two wire buffers (434 ps of slew at its D pin). About
160 of the 354 ``u_sum`` registers stand in the strip above the SRAMs,
against 190 in run top-route-third: the band above the lanes is full, and
the picture shows the two 20 um request fences in it as empty gaps, since
the placer keeps other cells out of a fence.

.. image:: top-route-fourth/avg_top_place.png
   :width: 600

Clock trees
-----------

::

    clock: 363 leaves split off wide ones
    clock: 144 clock gates in 14 clusters
    clock: balance round 10, core tree, 10717 sinks from 483.1 to 505.0 ps against 501.3 ps, 666 delay buffers, 1 group leaves
    clock: balance round 10, hclk tree, 96 sinks from 489.7 to 503.7 ps against 501.3 ps, 666 delay buffers, 1 group leaves
    scan_reorder: 8 chain outputs buffered again at their ports
    [INFO RSZ-0032] Inserted 2109 hold buffers.    (shift mode)
    [INFO RSZ-0032] Inserted 1285 hold buffers.    (functional mode)
    [INFO RSZ-0032] Inserted 6 hold buffers.       (shift mode, ports)
    report: 4_cts worst setup slack -53.5 ps, TNS -206.7 ps, 46143 cells, SLVT 9.9%

The worst path is still the ``u_sum`` register at the north edge. Every chain
output got its buffer back: at this point all eight chains end on a flop's
output net.

Global route
------------

::

    route: global route done in 326 s, no overflow
    route: global route worst setup slack -165.4 ps, hold slack -3.0 ps
    route: after repair round 1 worst setup slack -106.5 ps, hold slack -20.7 ps
    Error: route.tcl, 76 route: timing too far from met for detailed routing

The worst paths on the global routes after repair (the stage's
5_route_gr.rpt) all end in bank 4's ``result_data`` register and start at
its ``last_data`` register, an SDFHx1 in the channel fence whose output
drives 30.7 fF at 401 ps of slew down to the add under the pair (190 ps for
the register and 156 ps for the NOR2 behind it). The result registers' clock
gate has three delay cells ahead of it that the ``last_data`` gate, on the
same cluster buffer, does not have, so the useful skew is in the tree; the
time was lost in the placement.

Outcome
-------

The fillers were taken back out of the floorplan, which has its blockages
again, and the final stage now removes every placement blockage before the
fill, so that the port buffers' wells reach the row's taps without changing
what the placer sees (commit 553cb9d). The request fences in the band were
narrowed from 20 to 7 um, the least that holds their cells besides the fixed
area that the placer counts in. The clock stage's changes stay.
