Top route, fifth pass
=====================

This pass built the top with make in the project's own build folder, against
the lane views of run lane-route-seventh, from commit 9069c60. Against run
top-route-fourth, the floorplan has its blockages over the converter buffer
row again (the final stage now removes them before the fill), and the
readout's two request fences in the band are 7 um wide in place of 20. The
clock stage's useful skew for the banks' result registers and the port
buffers of the chain outputs stay. It stopped in the route stage, on the
stage's rule that detailed routing starts only within 50 ps of met timing
on the global routes.

Before the top, ``make lane-views`` ran the lane's final stage again, since
the final stage's script changed: the lane's database, GDS, SPEF and views
came out byte for byte as before (sha256 compared), so the lane's sign-off
of run lane-route-seventh still judges the GDS that the top reads.

Placement
---------

::

    place: readout request_side\[0\]\., 13 cells at 4% of a 7 um fence in the band at x = 100 um
    report: 3_place worst setup slack -24.5 ps, TNS -356.4 ps, 39776 cells, SLVT 4.7%

The worst path is again ``u_sum.pair_i[3][2]`` to ``u_sum.quad_i[1][23]``.
A count of the registers by region on this placement (y below 145 um is the
band's foot, 145 to 164 um the band and the rows under the pairs, 164 to
206 um the SRAM row and its channels, above 206 um the strip) shows the
band's logic spilling over the SRAM row into the strip:

.. list-table::
   :header-rows: 1

   * - Unit
     - Band
     - Strip
   * - ``u_align``
     - 3,927
     - 818
   * - ``u_sum`` (pair, quad, point)
     - 170
     - 185
   * - ``u_accum`` capture, phase, broadcast
     - 1
     - 113
   * - ``u_accum.u_sched``
     - 205
     - 39

The point path runs from the lanes up through ``u_sum`` to the capture
register in the strip's west end (``u_sum.point_i[20]`` and
``u_accum.capture_i[20]`` at x = 57 um, y = 218 um) and back down to the
banks. The picture shows the two request fences as narrow gaps now.

.. image:: top-route-fifth/avg_top_place.png
   :width: 600

Clock trees
-----------

::

    clock: 265 leaves split off wide ones
    clock: 144 clock gates in 14 clusters
    clock: balance round 9, core tree, 10717 sinks from 447.2 to 469.6 ps against 465.6 ps, 756 delay buffers, 9 group leaves
    clock: balance round 9, hclk tree, 96 sinks from 452.7 to 457.9 ps against 465.6 ps, 756 delay buffers, 9 group leaves
    scan_reorder: 8 chain outputs buffered again at their ports
    [INFO RSZ-0032] Inserted 2248 hold buffers.    (shift mode)
    [INFO RSZ-0032] Inserted 1213 hold buffers.    (functional mode)
    [INFO RSZ-0032] Inserted 3 hold buffers.       (shift mode, ports)
    report: 4_cts worst setup slack -57.4 ps, TNS -601.0 ps, 46156 cells, SLVT 8.9%

The stage took 778 s. ``make checks-density`` (limit 55%) on its database:

.. list-table::
   :header-rows: 1

   * - Region
     - Run top-route-third
     - This run
   * - Band above the lanes, 8 windows
     - 46.7 to 56.1% (window 4 fails)
     - 48.8 to 54.0% (all pass)
   * - Strip above the SRAMs, 8 windows
     - 40.5 to 52.8%
     - 40.4 to 51.3%
   * - Channels between SRAMs, 8
     - 52.4 to 62.3% (6 fail)
     - 51.9 to 61.9% (4 fail: 58.8, 55.5, 61.9, 58.2%)

Global route
------------

::

    route: global route done in 210 s, no overflow
    route: global route worst setup slack -186.1 ps, hold slack -10.7 ps
    route: after repair round 1 worst setup slack -92.0 ps, hold slack -37.5 ps
    Error: route.tcl, 76 route: timing too far from met for detailed routing

After repair the worst endpoints are ``u_sum.quad_q[1][24]`` (-92.0 ps) and
bank 4's ``result_data`` register (-89.5 ps and 18 more bits below -47 ps).
The bank path starts at ``last_data[35]``, an SDFHx1 in the channel at
x = 222 um, whose output drives 30.0 fF at 337 ps of slew: its functional
load, the add's first inverter, stands at x = 294 um, y = 208 um, in the
strip over bank 5, and the result register at x = 221 um, y = 162 um, under
the pair. Synthesis names the add's cells by number, so the bank fences,
which take cells by register name, never held them, and with the band full
the placer put them where there was room. Hold after the repair reads
-37.5 ps at FF on the readout's ``collect_pair[2]`` registers.

Outcome
-------

Two changes were tried on placements of their own, outside make, from this
run's floorplan database (runs/runs.rst lists their figures once measured):

* each bank's logic, the combinational cells in the fan-in cones of the
  registers under its pair that no other bank's cone reaches, joins that
  fence;
* the band made 3.78 um taller and the strip as much shorter, with the
  readout's output fence centred over the die's middle so that the wider
  fences do not overlap.
