Release 1.0
===========

This run built both levels from an empty build folder in a clean clone of
the repository and signed them off. It started with ``make signoff
THREADS=8`` at commit 8fe373a, whose flow is that of run top-route-eighth.
The top's ECO left setup at -37.2 ps, and three changes to the top's ECO
stage followed (commits ce958f4, f08e79d and 0ed1704), each with ``make
signoff THREADS=8`` again in the same build folder. The stage hashes built
only the top's ECO and final stages again, since no other stage's inputs
had changed, so every other database is the one built from the empty
folder. The release holds the flow of commit 0ed1704. The sign-off runs,
the project's checks and the hand-off ran on its result.

First pass, from the empty folder
---------------------------------

The lane repeated run lane-route-eighth. Its figures are equal, and its
final layout picture and the top's placement picture are byte for byte
those of runs lane-route-eighth and top-route-eighth::

    synth: 24691 cells in build/avg_lane/1_synth.v                         52 s
    report: 3_place worst setup slack 4.7 ps, TNS 0.0 ps, 23745 cells     130 s
    report: 4_cts worst setup slack -0.6 ps, TNS -0.6 ps, 24936 cells     104 s
    route: detailed route done in 712 s, 0 DRC markers                    835 s
    eco: incremental detailed route done in 563 s, 0 DRC markers (func pass)
    eco: incremental detailed route done in 717 s, 0 DRC markers (shift pass)
    report: 6_final worst setup slack 1.5 ps, TNS 0.0 ps, 25188 cells      63 s

    synth: 39703 cells in build/avg_top/1_synth.v                          34 s
    report: 3_place worst setup slack 1.4 ps, TNS 0.0 ps, 39858 cells     668 s
    report: 4_cts worst setup slack 0.3 ps, TNS 0.0 ps, 44305 cells       469 s
    route: global route done in 154 s, no overflow
    route: global route worst setup slack -174.3 ps, hold slack -70.4 ps
    route: after repair round 1 worst setup slack -54.5 ps, hold slack 4.9 ps
    route: detailed route done in 2407 s, 0 DRC markers                  3188 s
    report: 5_route worst setup slack -48.4 ps, TNS -340.4 ps, 45241 cells

The top matched run top-route-eighth up to its global routes and their
repair. The detailed route, from the same guides on the same 14 threads,
did not repeat that run's (-48.4 ps and -340.4 ps TNS, against -49.2 ps and
-373.0 ps). The ECO then fell short::

    eco: routed, ss setup -48.4 ps (TNS -340.4), hold -3.8 ps (TNS -3.8)
    eco: cells added 5, resized 18, moved 0, removed 0
    eco: incremental detailed route done in 599 s, 0 DRC markers
    eco: after ECO, ss setup -37.2 ps (TNS -97.5), hold 0.4 ps (TNS 0.0)
    eco: after ECO, ff setup 175.6 ps (TNS 0.0), hold 4.1 ps (TNS 0.0)

Its repair had reached +0.5 ps on ``u_sum.point_i[22]`` with the changed
nets estimated from placement, and the same endpoint read -37.18 ps once
they were routed and extracted. One round of repair to zero slack leaves
nothing for that difference, and run top-route-eighth passed with +1.2 ps
only because its routes came out closer to the estimate. The make run was
stopped after the final stage, before the sign-off runs, since the flow's
extraction had equalled sign-off's within 0.1 ps on run top-route-eighth.

The lane's ``signoff run signoff/avg_lane.toml --release -j 6`` ran on the
lane's final data while the top was built, with the lock compared::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        33 of 33 items passed, 149 s
    PASS  drc          3 of 3 items passed, 626 s
    PASS  mutants      2 of 2 items passed, 660 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS avg_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

ECO rounds
----------

Commit ce958f4 ran the top's functional ECO up to three times, each round
from the last one's routed and extracted database, and repaired setup to
5 ps in place of 0. The lane's ECO command stayed the same, so the second
``make signoff`` found every lane stage, and the top's stages up to
routing, up to date. The rounds did not converge::

    eco: func mode pass, from 5_route to 5_eco_func
    eco: cells added 7, resized 20, moved 0, removed 0
    eco: incremental detailed route done in 595 s, 0 DRC markers
    eco: after ECO, ss setup -31.4 ps (TNS -81.9), hold 0.4 ps (TNS 0.0)
    eco: func mode pass, from 5_eco_func to 5_eco_func2
    eco: cells added 0, resized 3, moved 0, removed 0
    eco: incremental detailed route done in 561 s, 0 DRC markers
    eco: after ECO, ss setup -34.4 ps (TNS -63.8), hold 0.4 ps (TNS 0.0)

The first round's repair had read +5.8 ps and the second's +5.7 ps on
their estimates. Each estimates the nets that it changes from placement,
and the long nets of the point add, which run on M2 and M3 across the
strip, came out far slower once routed. The worst path after the first
round shows it. Every cell on it was already SLVT after the swap below,
and one AND2x4 took 144.7 ps behind a BUFx12f driving 33.2 fF of wire::

    u_sum.quad_i[0][6]_reg/CLK (SDFHx4_ASAP7_75t_SL)      436.1
    ...
    wire341/Y (BUFx12f_ASAP7_75t_SL)        33.2 fF  31.5  1116.1
    _53406_/Y (AND2x4_ASAP7_75t_SL)          0.7 fF 144.7  1260.8
    u_sum.point_i[22]_reg/D (SDFHx1_ASAP7_75t_L)            1260.8
    slack (VIOLATED)                                         -21.3

The third round was stopped. A pass that swaps the cells of the failing
paths to their SLVT twins keeps every wire, so it is judged on the routed
parasitics. Tried on the first round's database, it took the top from
-31.4 to -21.3 ps with 47 cells, and then found no cell left to swap on the
two paths still short.

Repair at 1.5 times the wire RC
-------------------------------

Commit f08e79d had the functional repair estimate the nets that it changes
at 1.5 times the platform's wire resistance and capacitance, so that its
estimate would err on the slow side, and added the swap pass after the
rounds. The repair then changed far more and the routes undid it::

    eco: cells added 36, resized 251, moved 0, removed 0
    eco: 510 nets changed, 474 of them still routed and now unrouted, 45931 nets keep their wires
    eco: incremental detailed route done in 545 s, 0 DRC markers
    eco: after ECO, ss setup -83.4 ps (TNS -135.6), hold 0.4 ps (TNS 0.0)
    eco: the repairs changed no cell, 5_eco_func.odb copied through to 5_eco_func2.odb
    eco_swap: round 1, setup -83.4 ps at SS on 6 paths under 5 ps, 16 cells swapped
    eco_swap: after 16 swaps, setup -83.4 ps at SS and 175.3 ps at FF, hold 0.4 ps at SS and 4.1 ps at FF

Every functional round reroutes what it changes, and in the strip those
routes come out slower than any estimate of them. Commit 0ed1704 goes back
to one functional round to zero slack with the platform's RC, followed by
the swap pass alone.

Final ECO
---------

The functional round repeated the first pass's exactly (5 cells added,
18 resized, 86 nets changed, -37.2 ps), and the swap pass took it to
-26.4 ps::

    eco: incremental detailed route done in 599 s, 0 DRC markers
    eco: after ECO, ss setup -37.2 ps (TNS -97.5), hold 0.4 ps (TNS 0.0)
    eco_swap: routed, setup -37.2 ps at SS and 175.6 ps at FF, hold 0.4 ps at SS and 4.1 ps at FF
    eco_swap: round 1, setup -37.2 ps at SS on 10 paths under 5 ps, 60 cells swapped
    eco_swap: round 2, setup -26.4 ps at SS on 2 paths under 5 ps, 0 cells swapped
    eco_swap: after 60 swaps, setup -26.4 ps at SS and 175.6 ps at FF, hold 0.4 ps at SS and 4.1 ps at FF
    eco: shift mode pass, from 5_eco_swap to 5_eco
    eco: nothing under the margins (setup 0 ps, hold 0 ps), 5_eco_swap.odb copied through to 5_eco.odb
    report: 6_final worst setup slack -26.4 ps, TNS -26.4 ps, 45246 cells, SLVT 5.8%

.. list-table:: The top's setup at SS through the ECO attempts (ps, on extracted parasitics)
   :header-rows: 1

   * - Attempt
     - Routed
     - After the functional rounds
     - After the swap
   * - One round to zero (commit 8fe373a)
     - -48.4
     - -37.2
     - not run
   * - Three rounds to 5 ps (commit ce958f4)
     - -48.4
     - -31.4, then -34.4 (stopped)
     - -21.3 (tried on the first round's database)
   * - One round at 1.5 times the RC, then the swap (commit f08e79d)
     - -48.4
     - -83.4
     - -83.4
   * - One round to zero, then the swap (commit 0ed1704, the release)
     - -48.4
     - -37.2
     - -26.4

.. image:: release-1.0/avg_top_final.png

.. image:: release-1.0/avg_lane_final.png
   :width: 120

Sign-off
--------

``signoff run signoff/avg_lane.toml -j 3`` on the lane's final data gave
SIGNOFF PASS (28 passed), as the lane's ``--release`` run above did.
``signoff run signoff/avg_top.toml --record -v -j 8`` on the top's::

    FAIL  slack        38 of 39 items passed, 117 s
    PASS  clocks       13 of 13 items passed, 343 s
    PASS  lvs          7 of 7 items passed, 355 s
    PASS  ir           2 of 2 items passed, 875 s
    PASS  gatesim      24 of 24 items passed, 972 s
    PASS  mutants      2 of 2 items passed, 1564 s
    PASS  drc          3 of 3 items passed, 1667 s
    SIGNOFF FAIL avg_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

with, among its items::

    fail setup/func/SS: -0.026394 ns (at least 0), u_sum.quad_i[0][6]_reg/QN to u_sum.point_i[22]_reg/D; 1 of 23298 endpoints miss, by 0.02639 ns in all
    pass hold/func/SS: 0.000411 ns (at least 0), u_align.lane[2].entry[1].word[24]_reg/QN to u_accum.bank[1].u_bank.a_point_i[16]_reg/SI
    pass hold/shift/FF: 0.000869 ns (at least 0), scan_in[1] to lane[1].u_lane/scan_in
    pass port_skew/func/SS/core_clk: 0.016449 ns (at most 0.044445), u_accum.u_sched.slot_count[49]_reg/CLK at 0.4197, mean 0.4033; 0 of 174 port registers over
    pass slew/func/TT: 50.984 ps (at most 60), u_align.lane[0].entry[0].word[26]_reg/CLK; 0 of 10778 pins over
    pass drop/VSS: 1.1476 % (at most 2), 8.03 mV at clkbuf_balance588 (121.257, 180.9)
    pass drop/VDD: 1.0853 % (at most 2), 7.6 mV at clkbuf_balance588 (121.257, 181.17)
    pass total: 234.9 mW on the run test=workload, mode func, corner TT
    pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)

The top's ``--release`` run was not made: with the setup miss open it
cannot pass the release bars, and the time went to the ECO attempts. The
miss stands in signoff/pending. The drop maps below are drawn by
scripts/drop_map.py from sign-off's ir/NET.voltage.csv (worst drop in
each 1.08 um square, blue none to red the worst, white where no node lies).

.. image:: release-1.0/drop_top_VSS.png

.. image:: release-1.0/drop_top_VDD.png

Project checks and hand-off
---------------------------

``make checks`` on the sign-off data: 6 passed, 2 failed. Flat timing
fails functional setup (-26.4 ps at SS) and shift-mode hold on the
converter inputs (-21.7 ps at SS, -26.6 ps at FF). The clock check fails on
a spread of 125.4 ps, with insertion at most 479.5 ps. The lane table (36
of 36), scan (9 chains intact), reset (14 of 14), SLVT (top 5.8% of 45,222,
lane 1.2%), layout (channel 12.00 um, lane 58.9%) and density (24 of 24
regions at or below 55%) pass.

``make handoff`` wrote every view of both levels with a manifest that
names commit 0ed1704 and a clean tree. ``make handoff-check`` passed at SS
and FF (24 judged arcs each, within 1.4 ps), and ``make
handoff-check-fail`` saw the check fail on all 24 arcs of a model written
with the driving cell on the clocks. The integration notes hold the lane
table and the model figures of this run.
