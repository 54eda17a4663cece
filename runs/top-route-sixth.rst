Top route, sixth pass
=====================

This pass built both levels from an empty build folder on a new machine,
with ``make -j2 signoff FLOW_THREADS=14 THREADS=8`` at commit f71e75c: the
lane as run lane-route-eighth records, then the top against the lane's
views. The top's flow is that of the bank-logic trial of run
top-place-fourth, with the route stage's floor at -80 ps and the ECO's slew
and load margins at 10%. Its placement, tree and global routes came out with
the trial's figures to the tenth of a picosecond. The top routed to zero
markers; its ECO stage then failed, and the top's sign-off ran on the routed
database without the ECO.

Placement and tree
------------------

::

    synth: 39316 cells in build/avg_top/1_synth.v                              29 s
    floorplan: die 399.744 x 221.34, 8 lanes at x = 2.016 + k * 49.968, y = 2.16   18 s
    report: 3_place worst setup slack -95.1 ps, TNS -182.7 ps, 39447 cells, SLVT 2.1%   1,055 s
    report: 4_cts worst setup slack -99.1 ps, TNS -303.4 ps, 45659 cells, SLVT 6.6%     459 s

``make checks-density`` on the tree's database: the band 47.9 to 53.7%, the
strip 39.2 to 51.8%, and the channels between the SRAMs 52.1 to 58.8%, four
of eight over 55% (55.6, 58.8, 56.4 and 56.0%).

.. image:: top-route-sixth/avg_top_place.png
   :width: 600

Route
-----

::

    route: global route done in 115 s, no overflow
    route: global route worst setup slack -176.6 ps, hold slack -48.9 ps
    route: after repair round 1 worst setup slack -76.2 ps, hold slack 1.9 ps
    route: detailed route done in 1748 s, 0 DRC markers
    report: 5_route worst setup slack -105.6 ps, TNS -424.6 ps, 46621 cells, SLVT 7.4%

From 5_route.rpt (SS, extracted parasitics), the worst paths end in
``u_sum.quad_i[1]`` (-105.6 and -86.0 ps), then -58.1, -47.7 and -29.6 ps.
The worst runs from ``u_sum.pair_i[3][0]`` through the quad add, which
synthesis built as a ripple of majority gates (668 ps from the register's
output to the last gate), and ends in a wire from a BUFx16f that drives
54 fF, 102.5 ps long at 310.6 ps of slew at the D pin. Three pins exceed
the 320 ps slew limit (``output218/A`` at 350.0 ps, ``_37134_/Y`` at
337.8 ps, ``_46254_/A2`` at 320.2 ps). core_clk arrives at the top's
registers from 292.9 to 419.1 ps and at the SRAMs from 179.2 to 275.2 ps;
hclk from 411.2 to 498.1 ps.

ECO
---

The functional pass read the routed top as the route stage had: setup
-105.6 ps at SS (TNS -424.6 ps), hold +5.5 ps at SS and -0.0 ps at FF, and
3 slew violations. It repaired slew with 8 buffers in 10 nets and setup
from -140.9 to -117.9 ps on its estimate (39 cells resized, 32 of them to
SLVT, 6 buffers, 19 pin swaps), and added one hold buffer: 15 cells added,
34 resized, 139 nets changed. Its detailed route then stopped::

    [ERROR DRT-1231] Pin u_accum.bank\[3\].u_bank.result_data\[7\]_reg/SE does not have access point

The stage's retry did not start, since it looked for the pin in an older
wording of the message. With the retry reading this wording (commit
4608c9d, which also kept a site free beside each added cell), ``make
top-final TOP_LANE_VIEWS=`` ran the stage again from the same routed
database. The router stopped on the same pin again; with that pin's net
unrouted, it stopped on ``u_accum.bank\[7\].u_bank.read_data\[51\]_reg/D``;
with all 47,567 signal nets unrouted, it ended after 64 passes with 1,906
markers (5,127 s for the three attempts)::

    eco: detailed route stopped on DRT-1231, 1 more nets unrouted, routing again
    eco: detailed route stopped on DRT-1231, 47567 more nets unrouted, routing again
    eco: detailed route done in 5127 s, 1906 DRC markers

1,888 of the markers are metal spacing on M1 (876) and M2 (1,016), 1,280 of
all markers against a VSS or VDD shape, over the band (827), the SRAM row
(714) and the strip (365). A session that repeated the pass's repair and
stopped before routing found no added, resized or moved cell within 3 um of
the register, whose own cell and place are those of the route stage, so the
padding rested on a wrong cause and was dropped again (commit a274fce). The
second attempt began from 2,590 violations in the router's first pass,
where the lane's ECO begins from 80: rerouting on the database
that the route stage wrote, the router finds violations of the routes that
it left clean in the route stage's own session. The cause is open; an ECO
that repairs and routes in the route stage's session would avoid the read
back.

Final and sign-off
------------------

The final stage ran on the routed database, outside make since the ECO
stage had failed (``FLOW_FINAL_FROM=5_route openroad flow/common/final.tcl``
with the stage's environment)::

    final: 129 placement blockages removed before the fill
    final: dates cleared in 238 GDS records
    report: 6_final worst setup slack -105.6 ps, TNS -424.6 ps, 46621 cells, SLVT 7.4%

.. image:: top-route-sixth/avg_top_final.png
   :width: 600

``signoff run signoff/avg_top.toml -j 12`` on it (1,338 s)::

    PASS  crossings    10 of 10 items passed, 99 s
    FAIL  electrical   11 of 14 items passed, 132 s
            fail pending/port_buffers: nothing fails under the pending row avg_top:electrical:port_buffers: remove the row
            fail slew/func/SS: 3 pins over; worst output218/A 0.35 ns (at most 0.32), _37134_/Y 0.3378 ns (at most 0.32)
    FAIL  slack        36 of 40 items passed, 136 s
            fail hold/func/FF: -4.3e-05 ns (at least 0), u_accum.u_readout.entry[1].word[27]_reg/QN to u_accum.u_readout.dma_data[27]_reg/D
            fail pending/output_setup/func/SS: nothing fails under the pending row avg_top:slack:output_setup/func/SS: remove the row
            fail setup/func/SS: -0.10562 ns (at least 0), u_sum.pair_i[3][0]_reg/QN to u_sum.quad_i[1][25]_reg/D; 19 of 23320 endpoints miss
    PASS  equiv        6 of 6 items passed, 294 s
    PASS  clocks       13 of 13 items passed, 340 s
    PASS  routing      6 of 6 items passed, 407 s
    FAIL  lvs          7 of 8 items passed, 484 s
            fail pending/wells: nothing fails under the pending row avg_top:lvs:wells: remove the row
    PASS  gatesim      24 of 24 items passed, 700 s
    PASS  power        12 of 12 items passed, 744 s
    PASS  rtl          6 of 6 items passed, 806 s
    PASS  ir           2 of 2 items passed, 862 s
    PASS  mutants      2 of 2 items passed, 1098 s
    PASS  drc          3 of 3 items passed, 1338 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       9 of 18 items passed, 0 s
    SIGNOFF FAIL avg_top (not signed off): 26 passed; failed: lvs, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Against run top-route-third, the last whole sign-off of a top:

- The chain outputs' port buffers, the output delay of ``dma_valid`` and the
  wells of the converter buffer row pass; their pending rows were removed.
- The clock checks pass: clock slew at most 58.8 ps at TT (limit 60 ps),
  port skew 41.3 ps on core_clk (limit 44.4 ps) and 11.0 ps on hclk at SS.
- The gate-level runs pass on the synthesized and final netlists from every
  power-up state, ``rx_late_stop`` included, and the RTL check passes.
- Static IR drop 0.88% on VSS and 0.78% on VDD (limit 2%); 234.3 mW on the
  workload at TT.
- DRC passes on 184 of the die's 920 windows, with 92,315 markers in 18
  rules that stock blocks break too, which the command does not judge.
- What fails is what the ECO would have repaired (hold, slew) and the
  setup of ``u_sum``'s quad add. The record check failed since
  runs/signoff.csv held run top-route-second's figures; a second run with
  ``--record`` (its own folder) wrote this run's figures there.

With the pending list brought up to date (the three empty rows removed, the
setup, slew and density rows rewritten, a row for the hold miss added),
``signoff run signoff/avg_top.toml --record -j 12 --out
build/signoff/avg_top.record`` on the same data gave::

    OPEN  electrical   11 of 13 items passed, 104 s
    OPEN  slack        36 of 39 items passed, 107 s
    PASS  lvs          7 of 7 items passed, 400 s
    PASS  drc          3 of 3 items passed, 1194 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN avg_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup -105.6 ps, hold -0.04 ps, 234.3 mW, 539,787 um of wire,
7,726.4 um2 of cells in an 87,051.1 um2 core, die 88,479.3 um2, 39,292
synthesized cells counted by sign-off.

The project's own checks on this run: ``make checks-density`` (above),
``make checks-layout`` (lane utilization 58.9%, widest top channel
12.00 um), ``make checks-slvt`` (top SLVT 7.4% of 46,597 cells) and ``make
checks-reset`` (14 of 14) passed or read as stated, and ``make
checks-scan`` shifted all 9 chains intact on sign-off's netlists (8 top
chains of 3,187 or 3,188 cycles with 1 or 2 lockup latches, the lane's of
1,839); the flat timing, clock and lane table checks were not run on it.
