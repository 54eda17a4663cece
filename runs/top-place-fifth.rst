Top placement, fifth pass
=========================

One placement of the top, from the floorplan database and synthesized
netlist of run top-route-sixth, in a checkout of its own of commit f71e75c
with one change to flow/avg_top/place.tcl. It ran ``make top-place
FLOW_THREADS=14`` there, with the top's own eight placement threads, and is
judged against run top-route-sixth's placement: -95.1 ps, TNS -182.7 ps,
with the worst paths from ``u_sum.pair_i[3]`` into ``u_sum.quad_i[1]``.

Point path and scheduler in fences
----------------------------------

The change gives the point path fences in the band along the data flow, as
the second trial of run top-place-fourth did, and puts the scheduler in the
point's fence, since that trial's worst paths had moved into the
scheduler's slot counters (-99.5 ps). Each fence holds its registers and
the combinational cells that only their data pins take in. A first run with
a fence of its own for the scheduler beside the point's stopped before
placement: the fence needed more than the 28 um between the point's and the
pair sums' fences, since the global placer counts 94 um2 of fixed cells
into every fence::

    Error: place.tcl, 9 place: point path fence u_accum\.u_sched\. overlaps that of u_sum\.pair_[iq]\[2\]

With the scheduler in the point's fence::

    place: point path u_sum\.pair_[iq]\[0\], 254 cells at 24% of a 15 um fence in the band at x = 50 um
    place: point path u_sum\.quad_[iq]\[0\], 266 cells at 24% of a 16 um fence in the band at x = 122 um
    place: point path (u_sum\.(point_|...)|u_accum\.(capture_|...|u_sched\.)), 2392 cells at 42% of a 62 um fence in the band at x = 200 um
    scan_stitch: 8 chains, 10785 flops, 5 lockup latches
    report: 3_place worst setup slack -130.3 ps, TNS -736.2 ps, 39496 cells, SLVT 1.6%

No ``u_sum`` path misses now. The five worst paths all end in
``u_regs.rejected_count`` (-130.3 to -85.2 ps), a 32-bit counter whose
increment synthesis built as a chain: the worst path runs through 16 OR
gates and three wire buffers, 966.2 ps from the clock to the D pin at SS,
and its wire buffers and the gate after the last of them take 226.7 ps. The
62 um fence takes the band's middle, where ``u_regs`` and ``u_ahb`` stood in
run top-route-sixth (median x 194 and 183 um, y 148 and 145 um); here their
registers spread from x = 39 to 369 um, and both counters of ``u_regs``
stand in the strip over the SRAMs (y 211 to 220 um), x 100 to 278 um::

    placement            rejected_count registers      u_regs registers      u_sched registers
    run top-route-sixth  x 193..237, y 146..150 um     x 162..335 um         x 34..380 um
    this trial           x 100..261, y 213..220 um     x 39..369 um          x 187..230 um

The change was not taken into the flow. A fence moves the band's crowding
from one group of registers to the next: the point path, the scheduler and
the register file share the band's middle, and the register file's counters
need room there as well, or a shorter increment.

.. image:: top-place-fifth/avg_top_place_point_sched.png
   :width: 600
