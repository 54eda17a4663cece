Top route, eleventh pass
========================

This pass takes the point pipeline's fence and the converter inputs' two
delay cells of run top-route-ninth into the flow, and adds a step to the
top's functional ECO pass for the core_clk port skew that failed that run.
It ran in the clean clone of run release-1.0, in that run's build folder,
with the flow of commit 27d7c29. The stage hashes found every lane stage
and the top's synthesis up to date, so those are the databases that run
release-1.0 built from an empty folder; the top was built again from its
floorplan. The top's thread counts are the flow's pinned ones (8, and 14
for routing). The top gave SIGNOFF PASS.

Changes
-------

- flow/avg_top/place.tcl puts the ``u_sum.point_*`` registers, the phase
  stage (``u_accum.u_phase.*``) and the capture registers
  (``u_accum.capture_*``), with the logic of their fan-in cones, in one
  fence of the strip at x 312 um, as in run top-route-ninth.
- flow/avg_top/floorplan.tcl puts two HB4xp67 (RVT) delay cells in the
  converter buffer row in place of the buffer on every ``rx_data`` and
  ``rx_frame`` input, the same under every lane; ``rx_fclk`` keeps its
  buffer.
- flow/avg_top/eco.tcl: at the start of the functional ECO pass, on the
  routed parasitics at SS, the core_clk port registers are compared with
  the mean clock arrival of all core_clk registers, which is what sign-off
  judges them against. Above a register that stands more than 20 ps late,
  the balance's delay buffers are taken out, nearest the register first,
  while every register below the buffer is such a late port register and
  none would come out more than 20 ps early. The changed nets are routed
  again with the repair's.

Stages
------

::

    floorplan: 216 converter port cells (BUFx4f_ASAP7_75t_L on rx_fclk, HB4xp67_ASAP7_75t_R and HB4xp67_ASAP7_75t_R on each data and frame input) in a row at y = 1.35
    place: point pipeline, 994 cells (143 um2) at 36% of a 33 um fence in the strip at x = 312 um
    report: 3_place worst setup slack -9.3 ps, TNS -840.9 ps, 39931 cells, SLVT 0.2%
    clock: balance round 9, core tree, 10706 sinks from 493.3 to 519.1 ps against 513.2 ps, 816 delay buffers, 5 group leaves
    report: 4_cts worst setup slack -108.1 ps, TNS -8375.8 ps, 44432 cells, SLVT 4.9%
    route: global route done in 87 s, no overflow
    route: global route worst setup slack -183.3 ps, hold slack -9.0 ps
    route: after repair round 1 worst setup slack -39.3 ps, hold slack -9.4 ps
    route: after hold repair worst setup slack -35.3 ps, hold slack 7.7 ps
    route: detailed route done in 2268 s, 0 DRC markers
    report: 5_route worst setup slack -20.8 ps, TNS -73.3 ps, 45046 cells, SLVT 5.1%

Placement and the clock trees repeated run top-route-ninth's figures
exactly. The global routes did not: their repair left -39.3 ps against
-6.4 ps in run top-route-ninth, from the same tree database, so the
top's global routing does not repeat from run to run either. The routed
top read -20.8 ps, against -48.4 ps without the fence (run release-1.0).

ECO, first attempt
------------------

The first ECO ran without the port-skew step::

    eco: routed, ss setup -20.8 ps (TNS -73.3), hold 4.8 ps (TNS 0.0)
    eco: cells added 4, resized 5, moved 0, removed 0
    eco: incremental detailed route done in 522 s, 0 DRC markers
    eco: after ECO, ss setup 0.1 ps (TNS 0.0), hold 4.8 ps (TNS 0.0)
    eco_swap: round 1, setup 0.1 ps at SS on 10 paths under 5 ps, 69 cells swapped
    eco_swap: after 69 swaps, setup 10.7 ps at SS and 174.7 ps at FF, hold 4.8 ps at SS and 0.9 ps at FF
    report: 6_final worst setup slack 10.7 ps, TNS 0.0 ps, 45050 cells, SLVT 5.2%

``signoff run signoff/avg_top.toml --record -v -j 8`` gave SIGNOFF FAIL,
27 passed, on the clocks and on the pending row that setup no longer
needed::

    fail pending/setup/func/SS: nothing fails under the pending row avg_top:slack:setup/func/SS: remove the row
    fail port_skew/func/SS/core_clk: 0.056475 ns (at most 0.044445), u_accum.u_readout.dma_slot[0]_reg/CLK at 0.4391, mean 0.3826; 3 of 174 port registers over
    fail port_skew/func/TT/core_clk: 0.051669 ns (at most 0.044445), u_accum.u_readout.dma_slot[0]_reg/CLK at 0.3382, mean 0.2865; 3 of 174 port registers over
    fail port_skew/func/FF/core_clk: 0.048689 ns (at most 0.044445), u_accum.u_readout.dma_slot[0]_reg/CLK at 0.2819, mean 0.2332; 3 of 174 port registers over

Every other check passed, DRC (0 markers), LVS, IR drop, gate-level
simulation and mutants included. The three registers, ``dma_slot[0]``,
``dma_slot[1]`` and ``dma_data[6]``, hang on one leaf below two delay
buffers that the clock stage's balance had added for them. On the tree's
database, with wires estimated, they stood 4 ps after the port registers'
mean. The routed clock path shows where the 40 ps came from (SS, ps)::

                                         estimated at the tree   routed
    clkbuf_3_3_1 net, load               32.9 fF                 46.5 fF
    wire to clkbuf_leaf_33/A             15.3                    33.8
    clkbuf_leaf_33 net, load             27.9 fF                 40.7 fF
    wire to clkbuf_balance550/A           4.5                    20.3

Swapping ``clkbuf_balance550`` from BUFx2 LVT to SLVT, tried on the
ECO's database, gained 7 ps, which was not enough; every other cell on the
branch was already SLVT. The port-skew step above takes the two delay
buffers out instead.

ECO, second attempt (kept)
--------------------------

::

    eco: 174 core_clk port registers from -9.2 to +56.5 ps of the registers' mean 382.6 ps at SS
    eco: 2 clock delay buffers taken out for the port registers: clkbuf_balance208 (16.2 ps above 3 registers), clkbuf_balance550 (31.8 ps above 3 registers)
    eco: cells added 4, resized 5, moved 0, removed 2
    eco: 29 nets changed, 25 of them still routed and now unrouted, 46182 nets keep their wires
    eco: incremental detailed route done in 528 s, 0 DRC markers
    eco: after ECO, ss setup 0.1 ps (TNS 0.0), hold 4.8 ps (TNS 0.0)
    eco: after ECO, ff setup 174.7 ps (TNS 0.0), hold 0.9 ps (TNS 0.0)
    eco_swap: round 1, setup 0.1 ps at SS on 11 paths under 5 ps, 76 cells swapped
    eco_swap: after 76 swaps, setup 10.7 ps at SS and 174.7 ps at FF, hold 4.8 ps at SS and 0.9 ps at FF
    eco: nothing under the margins (setup 0 ps, hold 0 ps), 5_eco_swap.odb copied through to 5_eco.odb
    report: 6_final worst setup slack 10.7 ps, TNS 0.0 ps, 45048 cells, SLVT 5.3%

.. image:: top-route-eleventh/avg_top_final.png

Sign-off
--------

``signoff run signoff/avg_top.toml --record -v -j 8``, with the setup row
taken out of signoff/pending::

    PASS  slack        39 of 39 items passed, 260 s
    PASS  lvs          7 of 7 items passed, 379 s
    PASS  clocks       13 of 13 items passed, 503 s
    PASS  gatesim      24 of 24 items passed, 947 s
    PASS  ir           2 of 2 items passed, 966 s
    PASS  mutants      2 of 2 items passed, 1508 s
    PASS  drc          3 of 3 items passed, 1694 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS avg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with, among its items::

    pass setup/func/SS: 0.010684 ns (at least 0), u_align.lane[1].read_pointer[0]_reg/QN to u_align.lane[1].stage[0][35]_reg/D
    pass setup/func/TT: 0.13568 ns (at least 0), rx_data[81] to lane[6].u_lane/rx_data[9]
    pass setup/func/FF: 0.17471 ns (at least 0), rx_data[91] to lane[7].u_lane/rx_data[7]
    pass hold/func/SS: 0.004811 ns (at least 0), u_align.lane[0].entry[0].word[4]_reg/QN to u_align.lane[1].entry[7].word[6]_reg/SI
    pass hold/func/FF: 0.000875 ns (at least 0), u_accum.bank[7].u_bank.read_data[16]_reg/QN to u_accum.bank[7].u_bank.port_data[11]_reg/SI
    pass port_skew/func/SS/core_clk: 0.041903 ns (at most 0.044445), u_accum.u_sched.slot_count[22]_reg/CLK at 0.4245, mean 0.3826; 0 of 174 port registers over
    pass port_skew/func/TT/core_clk: 0.037029 ns (at most 0.044445), u_accum.u_sched.slot_count[22]_reg/CLK at 0.3236, mean 0.2865; 0 of 174 port registers over
    pass port_skew/func/FF/core_clk: 0.033421 ns (at most 0.044445), u_accum.u_sched.slot_count[22]_reg/CLK at 0.2666, mean 0.2332; 0 of 174 port registers over
    pass port_skew/func/SS/hclk: 0.0083973 ns (at most 0.125), u_ahb.request_reg/CLK at 0.4743, mean 0.4659; 0 of 81 port registers over
    pass slew/func/TT: 42.537 ps (at most 60), u_align.lane[0].entry[6].word[19]_reg/CLK; 0 of 10778 pins over
    pass drop/VSS: 1.007 % (at most 2), 7.05 mV at clkbuf_leaf_33_core_clock (178.308, 205.74)
    pass drop/VDD: 1.1393 % (at most 2), 7.97 mV at clkbuf_feed_clkbuf_gates13 (228.366, 182.79)
    pass total: 234 mW on the run test=workload, mode func, corner TT
    pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The core_clk port skew passes with 2.5 ps to spare at SS. The registers
now at its edge, ``slot_count[22]`` and ``[24]``, share their leaf with
registers that are not on port paths, so the ECO step leaves them; the
port registers as a whole arrive about 12 ps after the mean of all
core_clk registers.

The drop maps are drawn by scripts/drop_map.py from sign-off's
ir/NET.voltage.csv (worst drop in each 1.08 um square, blue none to red
the worst).

.. image:: top-route-eleventh/drop_top_VSS.png

.. image:: top-route-eleventh/drop_top_VDD.png

``signoff run signoff/avg_top.toml --release -v -j 8 --out
build/signoff/avg_top.release``, at commit f0fd954, the clone's tree
clean, with the lock compared::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 135 s
    PASS  clocks       13 of 13 items passed, 349 s
    PASS  mutants      2 of 2 items passed, 1558 s
    PASS  drc          3 of 3 items passed, 1902 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS avg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run signoff/avg_lane.toml --release -j 4`` on the lane's data,
which this run did not change, gave SIGNOFF PASS (28 passed, the lock
and the record included) again. It
writes into the same folder as the lane's plain run, build/signoff/avg_lane,
and emptied it while ``make checks`` read the lane's SS parasitics there:
that session of the lane table stopped, and ``make checks-lane-table`` was
run again once the lane's run had ended.

Project checks
--------------

``make checks`` on this sign-off's data and the lane's: 7 of 8 pass.

- ``checks-flat-timing``: 16 passed. Functional setup +1.5 ps at SS, hold
  +4.8 ps at SS and +0.9 ps at FF; shift-mode hold +4.8 ps at SS and
  +0.9 ps at FF. The converter inputs no longer miss.
- ``checks-clock``: insertion at most 462.4 ps over 23,528 sinks passes;
  the spread is 129.5 ps against 100 ps, from bank 4's ``port_readout``
  register (462.4 ps late) to ``u_align.lane[0]``'s entries (332.8 ps
  early). It stays in signoff/pending.
- ``checks-lane-table`` (run again, see above): 36 of 36. Every lane
  instance has capture setup 54.1 to 54.3 ps and hold 365.4 to 365.8 ps at
  SS, 171.3 to 171.4 ps and 312.0 to 312.2 ps at FF, with a data-to-clock
  spread of at most 1.8 ps.
- ``checks-scan``: 9 of 9 chains shift intact (the top's of 3,185 or 3,186
  flops, the lane's of 1,839).
- ``checks-reset``: 14 of 14.
- ``checks-slvt``: lane 1.2% of 25,188 cells, top 5.3% of 45,024.
- ``checks-layout``: lane 58.9%, widest channel 12.00 um.
- ``checks-density``: 24 of 24 regions at or below 55%.

Hand-off
--------

``make handoff`` at commit f0fd954 wrote every view of both levels, with a
manifest that names that commit and a clean tree (20 files). ``make
handoff-check`` passed at SS and FF: 24 judged arcs each, within 1.0 ps of
the top's own timing at SS and 0.6 ps at FF. The converter arcs moved with
the delay cells, to a setup arc of 187.7 ps and a hold arc of -112.6 ps at
SS (7.8 and 32.0 ps in run release-1.0). ``make handoff-check-fail`` saw
the check fail on all 24 arcs of the model written with the driving cell on
the clocks, as it must. ``make handoff-lane-table`` wrote the lane table of
the integration notes from this run's lane table check.
