Top route, ninth pass
=====================

This pass places the point pipeline in a fence of its own and gives the
converter's data and frame inputs two delay cells each, for the two causes
that run top-route-eighth left: the point add spread along the strip (the
top's worst path) and the flat shift-mode hold on the converter inputs. It
ran in a checkout of its own whose flow files equal commit 998c1e5's
except for flow/avg_top/place.tcl and flow/avg_top/floorplan.tcl; the
difference stands in top-route-ninth/flow.patch. It started from run
top-route-eighth's synthesis (the same netlist and hash), with
``FLOW_THREADS=8``, the top's pinned thread counts and ``TOP_LANE_VIEWS=``,
against the lane views of run lane-route-eighth. The route stage shared
the machine with sign-off runs, the project's checks and a CI run, so its
times read long. Sign-off failed on the core_clk port skew (below), so the
project does not hold the change; run top-route-eighth stays its signed-off
state.

Changes
-------

- Placement puts the ``u_sum.point_*`` registers, the phase stage
  (``u_accum.u_phase.*``) and the capture registers (``u_accum.capture_*``),
  with the logic of their fan-in cones, in one fence of the strip, centred
  at x 312 um between the readout's ``collect_side[1]`` and
  ``collect_pair[3]`` fences::

      place: point pipeline, 994 cells (143 um2) at 36% of a 33 um fence in the strip at x = 312 um

- The floorplan puts two HB4xp67 (RVT) delay cells in the converter buffer
  row in place of the buffer on every ``rx_data`` and ``rx_frame`` input,
  side by side across the pin's place, the same under every lane;
  ``rx_fclk`` keeps its buffer::

      floorplan: 216 converter port cells (BUFx4f_ASAP7_75t_L on rx_fclk, HB4xp67_ASAP7_75t_R and HB4xp67_ASAP7_75t_R on each data and frame input) in a row at y = 1.35

Stages
------

::

    report: 3_place worst setup slack -9.3 ps, TNS -840.9 ps, 39931 cells, SLVT 0.2%
    clock: 144 of 144 clock gates put back where placement put them
    clock: balance round 9, core tree, 10706 sinks from 493.3 to 519.1 ps against 513.2 ps, 816 delay buffers, 5 group leaves
    report: 4_cts worst setup slack -108.1 ps, TNS -8375.8 ps, 44432 cells, SLVT 4.9%
    route: global route done in 88 s, no overflow
    route: global route worst setup slack -124.9 ps, hold slack -4.1 ps
    route: after repair round 1 worst setup slack -6.4 ps, hold slack 1.3 ps
    route: detailed route done in 3763 s, 0 DRC markers
    report: 5_route worst setup slack -16.9 ps, TNS -52.5 ps, 44986 cells, SLVT 5.1%

With ideal clocks, the placement's 104 worst endpoints were the converter
inputs at the lane pins (-9.2 ps each), which placement's repair cannot
mend, since the port cells are held; with propagated clocks they have
61.9 ps to spare. The tree stage does not repair, and its -108.1 ps
(``u_accum.u_sched.slot_count[41]``) was repaired on the global routes.
``make checks-density`` on the tree's database passed all 24 regions: the
channels 50.9 to 54.9%, the band and strip 35.6 to 53.9%. The routed top's
worst path is ``u_align.lane[7].read_pointer[1]`` (-16.9 ps); the point
pipeline left the list.

Measured on the routed database, each HB4xp67 takes about 105 to 112 ps
at SS and 47 to 50 ps at FF, so the two take about 217 ps at SS and
97 ps at FF, against about 10 ps for the buffer at FF: far more than the
table's small-load figures suggested. The functional capture setup slack at
the lane pins fell from 250.8 ps to 61.9 ps at SS. One cell in place of
the buffer would have added about 38 ps at FF, against the 27.9 ps that
flat hold lacked, at about half the cost in setup; the pass was not run
again with one.

ECO and final
-------------

::

    eco: routed, ss setup -16.9 ps (TNS -52.5), hold 3.6 ps (TNS 0.0)
    eco: routed, ff setup 174.7 ps (TNS 0.0), hold -1.9 ps (TNS -1.9)
    eco: cells added 2, resized 5, moved 0, removed 0
    eco: incremental detailed route done in 570 s, 0 DRC markers
    eco: after ECO, ss setup 0.1 ps (TNS 0.0), hold 3.6 ps (TNS 0.0)
    eco: after ECO, ff setup 174.7 ps (TNS 0.0), hold 0.7 ps (TNS 0.0)
    eco: after ECO, 0 slew and 0 capacitance violations
    report: 6_final worst setup slack 0.1 ps, TNS 0.0 ps, 44988 cells, SLVT 5.1%

The shift pass found nothing under its margins.

.. image:: top-route-ninth/avg_top_final.png

Sign-off
--------

``signoff run signoff/avg_top.toml --record -v -j 10 --out
build/signoff/avg_top.record``, in that checkout, whose lock item read
N/A (the checkout has no lock beside it to compare)::

    PASS  electrical   13 of 13 items passed, 98 s
    PASS  slack        39 of 39 items passed, 101 s
    FAIL  clocks       12 of 13 items passed, 428 s
    PASS  drc          3 of 3 items passed, 1469 s
    SIGNOFF FAIL avg_top (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

with, among its items::

    fail port_skew/func/SS/core_clk: 0.046511 ns (at most 0.044445), u_accum.u_readout.dma_slot[0]_reg/CLK at 0.4279, mean 0.3814; 3 of 174 port registers over
    pass port_skew/func/TT/core_clk: 0.042259 ns (at most 0.044445), u_accum.u_readout.dma_slot[0]_reg/CLK at 0.3279, mean 0.2856; 0 of 174 port registers over
    pass setup/func/SS: 0.000754 ns (at least 0), u_regs.address[4]_reg/QN to u_regs.response_rdata[31]_reg/D
    pass hold/shift/FF: 0.000718 ns (at least 0), u_accum.bank[4].u_bank.request_pending_reg/QN to u_accum.bank[4].u_bank.port_readout_reg/D
    pass slew/func/TT: 41.511 ps (at most 60), u_align.lane[0].entry[6].word[19]_reg/CLK; 0 of 10778 pins over
    pass drop/VSS: 0.99757 % (at most 2), 6.98 mV at clkbuf_leaf_33_core_clock (178.308, 205.74)
    pass total: 234 mW on the run test=workload, mode func, corner TT

Three of the 174 port registers, the readout's ``dma_slot`` registers among
them, are clocked up to 46.5 ps after the port registers' mean at SS,
against 44.4 ps. The tree balances every sink to one target and does not
balance the port registers to their own mean; the cause of the three late
ones was not read in this pass. The runs/signoff.csv that this run wrote
in its checkout is not the project's.

Project checks
--------------

``make checks`` in that checkout, on this run's sign-off netlist and
parasitics and the lane's of run lane-route-eighth, up to the lane table
(the later checks were still running when the pass was recorded and are
not reported here):

- ``checks-flat-timing``: 16 passed, 0 failed. Functional setup +0.8 ps at
  SS, hold +3.6 ps at SS and +0.7 ps at FF; shift-mode hold +3.6 ps at SS
  and +0.7 ps at FF, neither on the converter inputs any more.
- ``checks-clock``: insertion at most 456.9 ps passes; the spread is
  125.4 ps against 100 ps, from bank 1's result registers (456.9 ps late)
  to ``u_align.lane[2]``'s entries (331.5 ps early).
- ``checks-lane-table``: 36 of 36. Every lane instance has capture setup
  54.2 ps and hold 365.4 to 365.8 ps at SS, 171.3 ps and 312.0 to 312.2 ps
  at FF (run top-route-eighth: 251.4 and 222.9 ps at SS), with a
  data-to-clock spread of at most 1.4 ps.
- ``checks-density``: 24 of 24 regions at or below 55%, as above.
