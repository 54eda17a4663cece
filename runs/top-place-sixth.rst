Top placement, sixth pass
=========================

Four trials of the top's placement against run top-route-sixth's, each in a
checkout of its own of commit f71e75c with one change to the flow, from run
top-route-sixth's lane views. Each ran ``make top-cts FLOW_THREADS=14`` (the
top's own eight threads), at a lower priority beside the runs of the
project's build folder, and the first also the route stage's global route
and repair (``flow/common/route.tcl`` with the detailed route left out).
Run top-route-sixth's placement read -95.1 ps (TNS -182.7 ps) and its tree
-99.1 ps (TNS -303.4 ps), with the worst paths from ``u_sum.pair_i[3]``
into ``u_sum.quad_i[1]``, whose add is a ripple of 17 majority gates that
takes 630 ps at SS, ending in a 102.5 ps wire at 311 ps of slew.

Quad sums in fences
-------------------

Each quad sum's registers and the combinational cells that only their data
pins take in stand in a fence in the band between the sum's two pairs and
the point, nearer the point (x = 122 and 278 um), with the pairs, the point
and the scheduler left free::

    place: quad sum u_sum\.quad_[iq]\[0\], 266 cells at 24% of a 16 um fence in the band at x = 122 um
    place: quad sum u_sum\.quad_[iq]\[1\], 244 cells at 24% of a 15 um fence in the band at x = 278 um
    report: 3_place worst setup slack -69.2 ps, TNS -72.8 ps, 39799 cells, SLVT 2.4%
    report: 4_cts worst setup slack -106.3 ps, TNS -431.7 ps, 46324 cells, SLVT 7.6%

No ``u_sum`` path misses after placement or after the tree. One path stands
out in both: ``u_accum.u_sched.slot_count`` to ``shot_closes`` (-69.2 ps
placed, -106.3 ps after the tree), then ``dma_ready`` into the slot counters
(-29.6 ps). The scheduler's registers spread over the die's width, towards
the banks that read them. The global route of this placement did not finish:
after 45 minutes it was still in the extra iterations that remove overflow
(43 of 50), where run top-route-sixth's global route had none after 115 s,
and it was stopped to free the cores for the top's sign-off run. This
trial ran at a lower priority beside other runs, so its time is not
comparable, but the overflow is.

.. image:: top-place-sixth/avg_top_place_quad_fences.png
   :width: 600

Logic mapped by source file
---------------------------

The cause of the long adds is synthesis: ABC maps the top's flat logic in
one run, and its area recovery relaxes every path up to the delay of the
slowest one that it maps. A 32-bit add by itself maps at 319 ps at SS; put
beside a 32 x 32 multiply in the same run, the same add comes out as a
ripple of 1,115 ps (a test outside the flow, timed with OpenSTA at SS with
no wires). The ``-D`` target does not change this: the flow's ABC script
has no ``{D}`` for Yosys to fill in, and in a shorter script ``&nf -D``
with 400, 600 or 1,200 ps gave the same 898.7 ps add.

The trial maps the logic of seven source files each in an ABC run of its
own, selected by the cells' source attribute (``avg_sum``, ``avg_regs``,
``avg_bank``, ``avg_sched``, ``avg_readout``, ``avg_align``, ``avg_ahb``),
then the rest::

    synth: 48407 cells in build/avg_top/1_synth.v       (39316 in run top-route-sixth)
    chip area 6,302.0 um2                               (5,741.7 um2)
    report: 3_place worst setup slack -1.7 ps, TNS -2.3 ps, 48096 cells, SLVT 0.5%
    report: 4_cts worst setup slack -25.2 ps, TNS -286.4 ps, 54650 cells, SLVT 4.2%

The placed top meets timing within 2 ps, with 0.5% SLVT. The price is
9,091 more cells, 6,610 of them single inverters (INVx1_R from 5,112 to
11,722), most likely where ABC can no longer fold an inversion into a gate
across a group's edge, and 9.8% more cell area, which the floorplan cannot
hold: after the tree ``make checks-density`` reads the band at 49.6 to
55.7% (4 of 8 windows over 55%) and every channel between the SRAMs over
55% (55.2 to 63.2%), against 47.9 to 53.7% and 52.1 to 58.8% in run
top-route-sixth. The worst paths after the tree run from ``dma_ready`` into
the scheduler's slot counters and the readout's ``fifo_count``.

Both
----

The quad fences with the seven groups::

    place: quad sum u_sum\.quad_[iq]\[0\], 430 cells at 27% of a 18 um fence in the band at x = 122 um
    report: 3_place worst setup slack 2.0 ps, TNS 0.0 ps, 48442 cells, SLVT 1.0%

Every path meets timing after placement; the worst is bank 6's A stage at
+2.0 ps. After the tree::

    report: 4_cts worst setup slack -25.5 ps, TNS -394.2 ps, 55255 cells, SLVT 5.5%

The worst paths run in the scheduler, from ``trigger_slot`` to
``points_left`` (-25.5 and -21.2 ps), and from ``dma_ready`` into its slot
counters (-20.5 ps). The density check fails in 15 of 24 regions: the band
47.9 to 57.8%, every channel between the SRAMs over 55% (55.5 to 62.4%),
and the strip 41.4 to 63.0%.

Three groups, with the quad fences
----------------------------------

Only ``avg_sum``, ``avg_sched`` and ``avg_regs`` mapped each on its own,
where the slow adds and counters were, with the quad fences::

    synth: 41618 cells in build/avg_top/1_synth.v
    chip area 5,933.7 um2 (3.3% over run top-route-sixth's)
    report: 3_place worst setup slack -29.9 ps, TNS -209.1 ps, 41742 cells, SLVT 1.4%
    report: 4_cts worst setup slack -79.9 ps, TNS -2207.9 ps, 48398 cells, SLVT 6.2%

``u_sum`` and ``u_regs`` no longer miss, but the scheduler, mapped on its
own, misses more than before: the five worst paths after the tree start
at ``u_accum.u_sched.shot_last``, which loads the slot lengths and
shot counts of the record (``record_length``, ``shots_per_record``; -79.9
to -77.9 ps). The density check fails in 10 of 24 regions: the band 46.9 to
56.1%, the channels 54.9 to 58.6%, the strip 45.7 to 57.5%.

Result
------

None of the four changes was taken into the flow. The fences on the quad
sums remove the ``u_sum`` misses but leave the scheduler's and cost the
global route its convergence; mapping by source file removes the long
adds and counters, but at 3 to 10% more cell area the floorplan's regions
go over their 55% after the tree. The next step is a mapping of ``u_sum``
and ``u_regs`` alone, with the scheduler's fan-out of ``shot_last`` looked
at first, and a density budget for the area it adds.

.. image:: top-place-sixth/avg_top_place_groups_quads.png
   :width: 600
