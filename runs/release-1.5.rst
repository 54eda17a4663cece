Release 1.5 (top not signed off)
================================

This run rebuilds the top from its clock stage in run release-1.4's build
folder, after two changes to the flow:

- The scan reorder of the top's clock stage moves a synchronizer's first
  stage that it would put at the end of a chain back into its stretch
  (commit 1f6c24e). In run release-1.4 it ended chain 4 on
  ``u_ahb.u_sync.meta[0]_reg``, which then also drove ``scan_out[4]``, and
  sign-off's crossings check failed.
- The top's ECO repairs setup to 3 ps of slack and hold to 1 ps in both
  modes, where it repaired to zero, and gives the registers behind
  ``dma_ready``'s load enable a clock leaf of their own behind one delay
  cell when those paths miss setup after routing (commit d8a2a7e). In run
  release-1.4 sign-off found setup -12.7 ps at SS on those paths and hold
  -0.004 ps at FF, where the flow read -11.4 ps and -0.0 ps.

The lane's inputs did not change, so its stages, views and sign-off are run
release-1.4's, and so are the top's synthesis, floorplan and placement.

A clock stage that was stopped
------------------------------

The first clock stage of this run also aimed the 90 registers behind
``dma_ready``'s load enable 35 ps late in the tree's balance, as the bank
result registers are aimed 40 ps late. That change was not committed. The
stage ended at -113.0 ps of setup at SS (TNS -8,681 ps), against +0.3 ps in
run release-1.4::

    report: 4_cts worst setup slack -113.0 ps, TNS -8681.1 ps, 44598 cells, SLVT 5.2%

Its last hold repair, in shift mode with the port delays counted from the
mean ``scan_clk`` arrival, had put an HB4xp67 hold buffer (``hold4060``,
108.7 ps at SS) between the ``dma_ready`` port and its input buffer. In
shift mode setup has a 10 ns period, so nothing there guarded the
functional paths, and every one of them from ``dma_ready`` took the
buffer's delay. At FF in the functional mode those paths had 21.5 ps of
hold without it. The route was stopped during global routing, the aim was
dropped, and the clock stage was run again from the committed script. The
registers are now clocked later in the ECO instead, where the functional
pass guards setup and the step first checks the hold that it leaves.

Top build
---------

``make THREADS=8 top-final``, after the stopped stage. The clock stage
repeated run release-1.4's figures with the mended reorder, and every chain
now ends on an ordinary register::

    scan_reorder: 10774 flops in 8 chains, links between leaves 6951 before and 1211 after, flop-to-flop wire 18203 um before and 27943 um after, 23 buffers removed
    clock: balance round 10, core tree, 10706 sinks from 491.2 to 511.6 ps against 509.5 ps, 760 delay buffers, 1 group leaves
    clock: balance round 10, hclk tree, 96 sinks from 496.7 to 505.4 ps against 509.5 ps, 760 delay buffers, 1 group leaves
    report: 4_cts worst setup slack 0.3 ps, TNS 0.0 ps, 44601 cells, SLVT 5.3%    973 s
    route: global route done in 176 s, no overflow
    route: global route worst setup slack -104.0 ps, hold slack -0.6 ps
    route: after repair round 1 worst setup slack -47.7 ps, hold slack 4.3 ps
    route: detailed route done in 5339 s, 0 DRC markers
    report: 5_route worst setup slack -15.7 ps, TNS -54.4 ps, 45258 cells, SLVT 5.5%    6263 s

The detailed route started from 14,599 violations after its first pass and
ended with none. The routed top's worst path ends in the alignment
(``u_align.lane[0].stage[0][28]``, -15.7 ps), then in the readout's credit
count (-13.4 ps). The ``dma_ready`` paths read -5.0 ps, where run
release-1.4 read -37.5 ps on its routed top: the two routes differ, as the
open items say.

The first ECO stopped in its clock step with ``invalid command name
"NULL"``: the walk up from a register more than 20 ps late reached a buffer
whose cone held one of the tree builder's dummy loads (``clkload*``, a
BUFx8 whose output connects to nothing). Commit 97a4e80 lets the walk pass
over a missing net, and the ECO ran again from the routed database.

The ECO's functional pass took out no balance buffer (the 174 port
registers lay from -9.9 to +19.3 ps of the registers' mean of 370.0 ps at
SS). Its new clock step found ``dma_ready``'s paths 5.0 ps short and moved
the 90 registers behind the load enable on 9 leaves behind delay cells.
The repairs then added 17 cells and resized 7, and the SLVT swap mended
the 6 paths still under 5 ps. The functional pass left hold at -3.5 ps at
FF on the scan inputs of those registers, whose clock it had made later,
and the shift pass mended it with 5 hold buffers::

    eco: routed, ss setup -15.7 ps (TNS -63.3), hold 0.1 ps (TNS 0.0)
    eco: routed, ff setup 155.6 ps (TNS 0.0), hold 0.0 ps (TNS 0.0)
    eco: dma_ready setup -5.0 ps at SS and hold 32.1 ps at FF; 90 registers on 9 clock leaves, 101.1 ps of setup on the paths that leave them
    eco: 9 delay cells above dma_ready's registers; dma_ready setup 5.8 ps at SS and hold 14.9 ps at FF
    eco: cells added 17, resized 7, moved 0, removed 0
    eco: incremental detailed route done in 1561 s, 0 DRC markers
    eco: after ECO, ss setup -6.9 ps (TNS -8.1), hold 2.8 ps (TNS 0.0)
    eco: after ECO, ff setup 174.4 ps (TNS 0.0), hold -3.5 ps (TNS -11.3)
    eco_swap: after 39 swaps, setup 6.9 ps at SS and 174.4 ps at FF, hold 2.8 ps at SS and -3.5 ps at FF
    eco: shift mode pass, from 5_eco_swap to 5_eco
    eco: cells added 5, resized 0, moved 0, removed 0
    eco: incremental detailed route done in 1350 s, 0 DRC markers
    eco: after ECO, ff setup 3975.5 ps (TNS 0.0), hold 1.3 ps (TNS 0.0)

The final stage read +5.5 ps of setup at SS, with 45,280 cells and 5.6%
SLVT::

    report: 6_final worst setup slack 5.5 ps, TNS 0.0 ps, 45280 cells, SLVT 5.6%

.. image:: release-1.5/avg_top_final.png

Top sign-off
------------

``signoff run signoff/avg_top.toml --record -j 7`` on the final top
(output in build/signoff/avg_top). A ``--release`` run started beside it
was stopped once the clocks check had failed. The failing check and some
of the passing ones, with the time at which each reported::

    FAIL  clocks       10 of 13 items passed, 1413 s
            fail port_skew/func/SS/core_clk: 0.048874 ns (at most 0.044445), u_accum.u_readout.dma_data[25]_reg/CLK at 0.4193, mean 0.3704; 40 of 174 port registers over
            fail slew/func/TT: 66.633 ps (at most 60), u_accum.u_readout.dma_data[8]_reg/CLK; 19 of 10778 pins over
            fail slew/shift/TT: 66.633 ps (at most 60), u_accum.u_readout.dma_data[8]_reg/CLK; 19 of 10778 pins over
    PASS  crossings    10 of 10 items passed, 414 s
    PASS  slack        39 of 39 items passed, 654 s
    PASS  lvs          7 of 7 items passed, 1078 s
    PASS  exceptions   3 of 3 items passed, 1411 s
    PASS  power        12 of 12 items passed, 1746 s
    PASS  gatesim      24 of 24 items passed, 2402 s
    PASS  ir           2 of 2 items passed, 2451 s
    PASS  mutants      2 of 2 items passed, 3434 s
    PASS  drc          3 of 3 items passed, 4361 s
    SIGNOFF FAIL avg_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Among the figures of report.json: setup +5.5 ps at SS, +127.4 ps at TT
and +174.4 ps at FF; hold +15.7 ps at SS and +2.2 ps at FF in the
functional mode, +1.6 ps at FF in shift mode; mutants 30 of 30 and 19 of
20 control; lines 99.75% and branches 99.49%; 234.2 mW at TT in the
workload; drop 1.08%. The record check was not applicable, since the run
failed, and the rows that ``--record`` wrote to runs/signoff.csv were not
kept.

Crossings now pass: every chain ends on an ordinary register. Slack passes
at every corner in both modes, so the ``dma_ready`` paths meet setup and
the hold at FF holds.

The clocks check fails, and the cause is the ECO's new clock step. The
``dma_data`` registers behind its BUFx2 SLVT delay cells came 48.9 ps after
the core_clk registers' mean of 370.4 ps at SS (40 of the 174 port
registers over the 44.4 ps limit), and the cells, each driving a leaf of
about ten registers, left 66.6 ps of clock slew at those registers' pins
at TT, against 60 ps (19 pins). Before the step the routed registers
already stood up to 19.3 ps after the mean, which the step did not check.
Commit 64db3ae uses a BUFx4f SLVT cell and leaves the registers as routed
unless the latest, 20 ps later, stays within 35 ps of the mean. On this
run's routed top it leaves them, and the setup repair then read +4.5 ps on
the estimated routes (tried outside the build, stopped before the detailed
route). That change has not been built.

Project checks
--------------

``make checks`` on the sign-off data, started while the sign-off ran::

    flat_timing: FAIL func SS setup: WNS -5.1 ps, TNS -5.1 ps
    flat_timing: pass func SS hold: WNS 15.7 ps, TNS 0.0 ps
    flat_timing: pass func FF hold: WNS 2.2 ps, TNS 0.0 ps
    flat_timing: pass shift FF hold: WNS 2.2 ps, TNS 0.0 ps
    clock_insertion: pass insertion at most 449.5 ps (limit 595) over 23528 sinks
    clock_insertion: FAIL skew 116.2 ps at 5% OCV with the common path credit removed (limit 100)
    clock_insertion: worst pair late 449.5 ps at u_accum.u_readout.dma_data[25]_reg/CLK
    clock_insertion: worst pair early 321.9 ps at u_align.lane[7].entry[7].word[33]_reg/CLK
    clock_insertion: nominal skew 73.3 ps, 346.0 to 419.3 ps midway between early and late
    lane_table: 36 passed, 0 failed
    scan_shift: pass 25486 of 25486 scan flops on the chains
    reset_x: 14 passed, 0 failed
    slvt_share: pass avg_top: SLVT 5.6% of 45256 cells (limit 28%)
    layout_check: pass utilization 58.9% (cells 3482 um2, taps 37 um2, core 5974 um2, target 58%, window 57% to 59%)
    layout_check: pass widest channel 12.00 um, between u_accum.bank\[0\].u_bank.u_sram_0.u_macro and u_accum.bank\[0\].u_bank.u_sram_1.u_macro (limit 12 um)
    top_density: FAIL macro row 2 gap 6 at 58.0% (x 119.0-131.0, 164.2-206.2 um, limit 55%)
    top_density: FAIL 23 of 24 regions at or below 55%

Flat timing passes 15 of 16 items and the lane table 36 of 36 (capture
setup at least 53.5 ps at SS and 171.0 ps at FF, hold at least 366.0 ps at
SS and 312.4 ps at FF, spread at most 1.9 ps). The reset check (14 of 14,
on the RTL and synthesized netlists), the SLVT, layout and density checks
were started by hand beside ``make checks`` while its scan check ran, with
the same targets. The scan check traced all 25,486 scan flops of the top's
eight chains and the lane's, and its shift simulation of the top had not
ended when this was written (cycle 2,500 of 3,250, with no error reported).

The density check fails on this run's clock stage: the sixth gap of the
second macro row, between two SRAMs, holds its cells at 58.0% against
55%, while run release-1.2's passed 24 of 24. Its cause has not been
traced.

The skew at 5% OCV still misses 100 ps. The worst pair is now a
``dma_data`` register, late behind the ECO's delay cell, against an
alignment entry, sharing only the root buffer. Flat setup misses by 5.1 ps
on one path, from ``dma_ready`` to the scheduler's ``slot_state[7]``, which
sign-off passes. The flat run counts the port budgets from the register
nearest the mean of every ``core_clk`` register, the lanes' included
(``lane[1]``'s ``u_fir_i.products_held[49]``, clocked at 407.4 ps at SS),
while sign-off and the integration notes count them from the register
nearest the mean of the top's own registers (``u_align.lane[3]``'s
``entry[3].word[6]``, 396.8 ps), so the flat run reads every path from
``dma_ready`` 10.6 ps later. This is the 11 ps by which the two differed
in run release-1.4, untraced until now. The flat check has not been
changed.

Hand-off
--------

``make handoff``, ``make handoff-check`` and ``make handoff-check-fail``
ran on the final databases of both levels and passed. They describe a top
that is not signed off, so they are not a release's views.
