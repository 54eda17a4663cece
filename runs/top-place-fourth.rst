Top placement, fourth pass
==========================

Three placements of the top, each from the floorplan database of run
top-route-fifth and its synthesized netlist, with one change to the
placement or floorplan scripts in a checkout of its own of commit 0bf203b,
whose flow is that of run top-route-fifth. They
ran the stage scripts directly (``openroad flow/common/place.tcl``), outside
make, at the top's eight threads. Each is judged against run
top-route-fifth's placement: -24.5 ps, TNS -356.4 ps, with the worst paths
in ``u_sum`` (-24.5 ps) and bank 4's A stage (-20.9 ps).

Taller band, shorter strip
--------------------------

The band above the lanes 3.78 um taller (26.46 um) and the strip above the
SRAMs as much shorter (10.26 um), the die 0.54 um taller (88,695 um2, inside
its goal), and the readout's output fence centred over the die's middle so
that the strip's wider fences do not overlap::

    floorplan: die 399.744 x 221.88, 8 lanes at x = 2.016 + k * 49.968, y = 2.16
    place: readout (entry\[|...|dma_), 715 cells at 41% of a 79 um fence in the strip at x = 200 um
    report: 3_place worst setup slack -295.3 ps, TNS -40154.7 ps, 39873 cells, SLVT 6.3%

The worst paths run from ``a_first`` to ``result_data`` in bank 3's A
stage. The change was dropped.

.. image:: top-place-fourth/avg_top_place_tall_band.png
   :width: 600

Each bank's logic in its fence
------------------------------

The combinational cells in the fan-in cones of the registers under each
pair, back to registers, macros and ports, that no other bank's cone
reaches, join that bank's fence under the pair. The fence grows to hold
them::

    place: bank 0, channel 286 cells 104 um2 at 42%, under 956 cells 142 um2 at 36%
    report: 3_place worst setup slack -95.1 ps, TNS -182.7 ps, 39447 cells, SLVT 2.1%

.. list-table::
   :header-rows: 1

   * - Worst path
     - Run top-route-fifth
     - This placement
   * - ``u_sum`` pair to quad
     - -24.5 ps
     - -95.1 ps (2 endpoints)
   * - A stage, ``a_forward`` to ``result_data``
     - -20.9 ps (bank 4)
     - -1.1 ps (bank 2)
   * - TNS
     - -356.4 ps
     - -182.7 ps

The A stage meets timing within a picosecond, and its cells stand with
their bank; the SLVT share falls from 4.7% to 2.1%. ``u_sum``, whose
registers still spill into the strip, is worse, since the deeper fences
under the pairs take rows from the band.

.. image:: top-place-fourth/avg_top_place_bank_logic.png
   :width: 600

The same placement went on through the clock stage and global routing
(``openroad flow/common/cts.tcl``, then ``route.tcl``)::

    report: 4_cts worst setup slack -99.1 ps, TNS -303.4 ps, 45659 cells, SLVT 6.6%
    route: global route done in 319 s, no overflow
    route: global route worst setup slack -176.6 ps, hold slack -48.9 ps
    route: after repair round 1 worst setup slack -76.2 ps, hold slack 1.9 ps

After the tree only three ``u_sum`` paths (-49.4 to -99.1 ps) and one in
``u_sched`` (-14.0 ps) miss by more than 12 ps; no A stage path is among
them. ``make checks-density`` on the tree's database: band 47.9 to 53.7%,
strip 39.2 to 51.8%, channels 52.1 to 58.8% (4 of 8 over 55%, against
51.9 to 61.9% in run top-route-fifth). On the global routes after repair
the worst paths are ``u_sum.quad_i[1]``'s top three bits (-76.2, -56.0 and
-49.0 ps), then ``dma_data[16]`` (-30.0 ps) and the scheduler's
``slot_count`` (-22.0 ps), against -92.0 ps and bank 4's add in run
top-route-fifth; hold reads +1.9 ps. The stage's 50 ps rule would still
stop short of detailed routing.

This change went into the flow (flow/avg_top/place.tcl).

The point path in fences as well
--------------------------------

On top of the bank logic, the point path's registers and the adders that
only they take in get fences in the band along the data flow: each pair sum
over its two lanes, each quad sum over its four, and the point, its capture
and the broadcast to the banks at the die's middle::

    place: readout u_sum\.pair_[iq]\[0\], 254 cells at 24% of a 15 um fence in the band at x = 50 um
    place: readout u_sum\.quad_[iq]\[0\], 266 cells at 24% of a 16 um fence in the band at x = 122 um
    place: readout (u_sum\.(point_|pair_valid|quad_valid)|u_accum\.(capture_|take_|broadcast_|u_capture_gate)), 838 cells at 34% of a 28 um fence in the band at x = 200 um
    report: 3_place worst setup slack -99.5 ps, TNS -274.7 ps, 39718 cells, SLVT 2.7%

No ``u_sum`` path is among the worst now; the misses have moved to the
scheduler, ``u_accum.u_sched.slot_count[32]`` to ``shot_closes`` (-99.5 ps)
and ``slot_state`` (-76.7 and -56.8 ps), which no fence holds. Each fence
is wide for its cells (24 to 34%), since the placer counts the 93.7 um2 of
blockages over the converter buffer row into every fence, and the picture
shows the sparse boxes across the band. The change was not taken into the
flow: the scheduler needs its place along the same path first, and the
blockages' count in every fence wants removing.

.. image:: top-place-fourth/avg_top_place_point_fences.png
   :width: 600
