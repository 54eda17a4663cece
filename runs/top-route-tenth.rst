Top route, tenth pass (trial)
=============================

This trial tested one delay cell in place of the buffer on each converter
data and frame input, with the point pipeline's fence of run
top-route-ninth. One cell is meant to mend flat shift-mode hold on those
inputs (-27.9 ps at FF in run top-route-eighth) at about half the setup
cost of the two cells of run top-route-ninth. It ran in a checkout of its
own from commit 8fe373a with the change in runs/top-route-tenth/flow.patch,
against the lane of run release-1.0 (copied from that run's build folder),
with the top's thread counts pinned at 6 for every stage, routing included,
and at a lower priority than the release run, which shared the machine.

Stages
------

::

    floorplan: 112 converter port cells (BUFx4f_ASAP7_75t_L on rx_fclk, HB4xp67_ASAP7_75t_R on each data and frame input) in a row at y = 1.35
    place: point pipeline, 994 cells (143 um2) at 36% of a 33 um fence in the strip at x = 312 um
    report: 3_place worst setup slack 1.8 ps, TNS 0.0 ps, 39852 cells, SLVT 0.3%
    report: 4_cts worst setup slack -1.2 ps, TNS -2.3 ps, 44127 cells, SLVT 4.9%
    route: global route done in 100 s, no overflow
    route: global route worst setup slack -160.4 ps, hold slack -3.6 ps
    route: after repair round 1 worst setup slack -14.3 ps, hold slack 3.9 ps

On the tree's database the converter inputs keep 171.6 ps of capture setup
slack at SS (250.8 ps with the buffer in run release-1.0), and their
functional hold slack at SS rises from 244.3 to 277.3 ps. The one cell
therefore adds about 33 ps at SS before routing. After repair on the global
routes the top reads -14.3 ps, against -54.5 ps without the fence (run
release-1.0) and -6.4 ps with the fence and two cells (run
top-route-ninth).

The detailed route was stopped at 60% of its first pass, after 70 minutes
on six threads, to give the release run's ECO and sign-off the cores. The
trial therefore gives no routed figure, no flat timing and no sign-off.
Whether one cell mends flat shift hold, and whether the core_clk port skew
of run top-route-ninth comes back with the fence, are still open.

.. image:: top-route-tenth/avg_top_place.png
