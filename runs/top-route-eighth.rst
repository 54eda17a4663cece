Top route, eighth pass
======================

This pass takes the top's setup miss of run top-route-seventh out of the
RTL and routes the top again with the clock gates held in place. It ran in
the project's own checkout from commit 88e5a49's files (RTL and settings of
commit 29a9b7c, the ECO stage of commit 88e5a49), with ``FLOW_THREADS=8``,
the top's pinned thread counts (8, and 14 for routing) and
``TOP_LANE_VIEWS=``, so that the top read the lane views as they stood: those
of run lane-route-eighth, which the lane's rebuild at commit 0254c48
reproduced byte for byte. For its first 30 minutes the route stage shared
the machine with a second top route (the trial of the held-gate tree, which
was then stopped), so its times read long.

RTL: no decrement behind a slot selection
-----------------------------------------

Sign-off's setup report of run top-route-seventh named the readout's
``last_index`` bits as the 19 failing endpoints (-47.8 ps at worst): the
register loaded ``record_length[start_slot] - 1``, so an 11-bit decrement
stood behind two 4-way selections and four wire buffers across the strip.
The next seven endpoints, down to -31.5 ps, were the scheduler's
``points_left`` bits, loaded from ``shot_length - 1`` behind the trigger
slot's selection. Commit 29a9b7c takes both decrements off:

- the readout drops ``last_index`` and marks a word as the record's last
  when the incremented output index equals the length, the same test
  modulo 2^11;
- the scheduler loads ``points_left`` with the shot length itself and ends
  the shot at 2 left in place of 1, so that every value is the old one plus
  one.

Cycle behaviour, record order and the DMA handshake are unchanged. ``make
mutants`` (lock, design, bench, coverage and mutants) passed on the new RTL:
30 mutants caught and 1 equivalent in the draw of all, 19 of 20 caught in
the control draw, with the same survivor as before (the plan's section on
the bench explains it). Synthesis gave::

    synth: 39703 cells in build/avg_top/1_synth.v
    scan_stitch: 8 chains, 10774 flops, 2 lockup latches

against 39,795 cells and 10,785 flops in run top-route-seventh.

Placement and tree
------------------

::

    report: 3_place worst setup slack 1.4 ps, TNS 0.0 ps, 39858 cells, SLVT 0.5%
    clock: balance round 10, core tree, 10706 sinks from 519.3 to 540.8 ps against 537.1 ps, 731 delay buffers, 4 group leaves
    report: 4_cts worst setup slack 0.3 ps, TNS 0.0 ps, 44305 cells, SLVT 5.3%

The tree stage put all 144 clock gates back where placement had put them
(commit 3ecaf1f). ``make checks-density`` on the tree's database passed all
24 regions at or below 55%: the band 47.0 to 52.4%, the strip 38.7 to
51.2%, the channels between the SRAM pairs 49.9 to 54.5% (run
top-route-seventh: one channel at 56.3%).

Route
-----

::

    route: global route done in 147 s, no overflow
    route: global route worst setup slack -174.3 ps, hold slack -70.4 ps
    route: after repair round 1 worst setup slack -54.5 ps, hold slack 4.9 ps
    route: detailed route done in 2465 s, 0 DRC markers
    report: 5_route worst setup slack -49.2 ps, TNS -373.0 ps, 45241 cells, SLVT 5.6%

The readout's control and the scheduler left the list. The worst paths
now run inside ``u_sum``, from ``quad_i[0]`` to ``point_i[23]``, through
three wires of about 110 ps each. Read from the routed database, the whole
point pipeline stood in the strip and each of its stages spread over
200 um: ``u_sum.point_i`` from x 115.8 to 325.5 um, the point add's cells
between x 113 and 308 um, the phase stage at x 299 to 333 um. The section
on the point pipeline's fence below follows that up.

ECO
---

The functional pass repaired the routed top and routed its changes
incrementally, clean::

    eco: routed, ss setup -49.2 ps (TNS -373.0), hold -3.2 ps (TNS -3.2)
    eco: routed, ff setup 165.6 ps (TNS 0.0), hold 4.3 ps (TNS 0.0)
    eco: routed, 19 slew and 0 capacitance violations
    eco: cells added 7, resized 17, moved 0, removed 0
    eco: 86 nets changed, 79 of them still routed and now unrouted, 46326 nets keep their wires
    eco: non-default rules taken off 300 nets
    eco: incremental detailed route done in 602 s, 0 DRC markers
    eco: after ECO, ss setup 1.2 ps (TNS 0.0), hold 0.9 ps (TNS 0.0)
    eco: after ECO, ff setup 165.8 ps (TNS 0.0), hold 4.4 ps (TNS 0.0)
    eco: after ECO, 0 slew and 0 capacitance violations

The router's passes went from 676 markers to 34, 4 and 0. The stage's full
route, which commit 88e5a49 added for an incremental route that leaves
markers, therefore did not run; it has not yet run on any database. The
shift pass found nothing under its margins and copied the database
through. The final stage gave::

    report: 6_final worst setup slack 1.2 ps, TNS 0.0 ps, 45248 cells, SLVT 5.6%

.. image:: top-route-eighth/avg_top_final.png

Sign-off
--------

The first sign-off run on the final data (``signoff run
signoff/avg_top.toml -j 8``) passed every timing, slew and layout item and
failed on the project's side only:

- the pending list still held the setup, hold and slew rows of run
  top-route-seventh, under which nothing failed any more (``nothing fails
  under the pending row ...: remove the row``), and they were removed;
- ``levels``: the lane's sign-off report predated the change to
  rtl/avg_sched.sv and rtl/avg_readout.sv, which its bench reads. The
  lane's sign-off was run again on the same lane data, SIGNOFF PASS (28
  passed);
- ``record``: runs/signoff.csv held run top-route-seventh's figures.

Then ``signoff run signoff/avg_top.toml --record -v -j 8 --out
build/signoff/avg_top.record``::

    PASS  electrical   13 of 13 items passed, 181 s
    PASS  slack        39 of 39 items passed, 242 s
    PASS  clocks       13 of 13 items passed, 355 s
    PASS  ir           2 of 2 items passed, 1027 s
    PASS  mutants      2 of 2 items passed, 1742 s
    PASS  drc          3 of 3 items passed, 1952 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS avg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with, among its items::

    pass setup/func/SS: 0.001185 ns (at least 0), u_sum.quad_i[1][20]_reg/QN to u_sum.point_i[19]_reg/D
    pass hold/func/SS: 0.00092 ns (at least 0), u_align.lane[2].entry[1].word[24]_reg/QN to u_accum.bank[1].u_bank.a_point_i[16]_reg/SI
    pass hold/shift/FF: 0.00033 ns (at least 0), scan_in[1] to lane[1].u_lane/scan_in
    pass slew/func/SS: 0 pins over; worst _37460_/Y 0.3049 ns (at most 0.32)
    pass slew/func/TT: 51.662 ps (at most 60), u_align.lane[0].entry[0].word[26]_reg/CLK; 0 of 10778 pins over
    pass port_skew/func/SS/core_clk: 0.015775 ns (at most 0.044445), u_accum.u_sched.trigger_step[0]_reg/CLK at 0.387, mean 0.4028; 0 of 174 port registers over
    pass port_skew/func/SS/hclk: 0.0095646 ns (at most 0.125), u_ahb.state[0]_reg/CLK at 0.5257, mean 0.5161; 0 of 81 port registers over
    pass drop/VSS: 1.1469 % (at most 2), 8.03 mV at clkbuf_balance588 (121.257, 180.9)
    pass drop/VDD: 1.0836 % (at most 2), 7.58 mV at clkbuf_balance588 (121.257, 181.17)
    pass total: 234.9 mW on the run test=workload, mode func, corner TT

The deck ran on 184 of the die's 920 windows, with 0 markers judged and
93,414 in rules that stock blocks break too. The setup and hold margins
are thin (1.2 ps and 0.3 ps), the ECO's margins being 0 ps.

Project checks
--------------

``make checks`` on this run's sign-off netlists and parasitics, with the
lane's of run lane-route-eighth: 6 passed, 2 failed.

- ``checks-flat-timing``: 14 passed, 2 failed. The functional mode passes
  at SS (setup +1.2 ps, hold +0.9 ps) and FF (setup +139.5 ps, hold
  +4.4 ps), as sign-off reads it. Shift-mode hold fails: -22.1 ps at SS
  (TNS -1,207.8 ps) and -27.9 ps at FF (TNS -2,227.2 ps), from the
  converter inputs into the lanes' capture flops, the cause given in run
  top-route-seventh's record.
- ``checks-clock``: insertion at most 479.2 ps over 23,528 sinks passes;
  the spread from the latest late to the earliest early arrival is
  125.9 ps against 100 ps, from bank 6's result registers (479.2 ps late),
  which the tree aims 40 ps after the others, to bank 7's port data
  registers (353.3 ps early).
- ``checks-lane-table``: 36 of 36; every lane instance has capture setup
  251.4 ps and hold at least 222.9 ps at SS, 258.6 ps and 240.1 ps at FF,
  with a data-to-clock spread of at most 0.9 ps.
- ``checks-scan``: all 9 chains shift intact (8 top chains of 3,185 or
  3,186 cycles with 1 or 2 lockup latches, the lane's of 1,839).
- ``checks-reset``: 14 of 14.
- ``checks-slvt``: top 5.6% of 45,224 cells, lane 1.2% of 25,188.
- ``checks-layout``: widest top channel 12.00 um, every signal net routed;
  the lane at 58.9%.
- ``checks-density``: 24 of 24 regions at or below 55%, as above.

Point pipeline fence, judged at global route
--------------------------------------------

In a checkout of its own, from this run's synthesis, the placement stage
put the point pipeline in one fence of the strip: the ``u_sum.point_*``
registers, the phase stage (``u_accum.u_phase.*``) and the capture
registers (``u_accum.capture_*``), with the logic of their fan-in cones,
994 cells and 143 um2 at 36% of a 33 um fence centred at x 312 um, between
the readout's ``collect_side[1]`` and ``collect_pair[3]`` fences (a first
try at x 255 um overlapped ``collect_pair[2]``'s fence and stopped the
stage)::

    report: 3_place worst setup slack 2.5 ps, TNS 0.0 ps, 39839 cells, SLVT 0.3%
    report: 4_cts worst setup slack 0.4 ps, TNS 0.0 ps, 43968 cells, SLVT 4.9%
    route: global route done in 94 s, no overflow
    route: global route worst setup slack -109.4 ps, hold slack -11.2 ps
    route: after repair round 1 worst setup slack -13.8 ps, hold slack 7.3 ps

against -174.3 and -54.5 ps on this run's own placement. The trial was
stopped at detailed routing, and its change went on into the next pass.
