Top route, second pass
======================

This pass built the top again with make against the views of the lane's
fifth pass, which signed off whole, and took it through its clock trees,
routing, fill and GDS to a whole sign-off run in both modes.

Placement was unchanged from the first pass (the lane's pins and abstract are
the same)::

    scan_stitch: 8 chains, 10446 flops, 10 lockup latches
    report: 3_place worst setup slack 2.0 ps, TNS 0.0 ps, 39396 cells, SLVT 2.9%

Scan chains reordered by clock leaf
-----------------------------------

On the first pass's tree database, 6,688 of the 8,322 hold buffers drove a
scan flop's SI pin. The chains were stitched by location before the tree
existed, so nearly every link joined two leaves, and the leaves' arrivals
differ by up to about 35 ps at FF. Shift-mode hold on those links needed
the buffers.

The clock stage now reorders each stretch of a chain between lockup latches
once the tree is built (scripts/scan_reorder.tcl). It visits the flops leaf
by leaf, nearest first, and keeps the leaf nearest the stretch's exit for
last. The chains' ends, latches and lanes stay where they were::

    scan_reorder: 10446 flops in 8 chains, links between leaves 6849 before and 1063 after,
      flop-to-flop wire 15104 um before and 26418 um after, 22 buffers removed
    [INFO RSZ-0046] Found 1888 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2448 hold buffers.
    report: 4_cts worst setup slack -6.0 ps, TNS -56.6 ps, 43668 cells, SLVT 6.5%

.. list-table::
   :header-rows: 1

   * - Top after the clock trees
     - First pass
     - Second pass
   * - Hold endpoints repaired
     - 6,045
     - 1,888
   * - Hold buffers inserted
     - 5,021
     - 2,448
   * - Cells
     - 49,574
     - 43,668
   * - Setup at SS (ps)
     - -3.8
     - -6.0

The chain wire grows by 11.3 mm, under 2% of the top's 657 mm of routing.
The tree itself is unchanged: the top's own registers still span 320.8 to
458.2 ps at SS with derates (137.4 ps).

Routing
-------

Global routing now derates M2 by 0.5 and M3 by 0.35 (0.25 above), since
two thirds of the first pass's routing markers lay on M2. It had no
overflow::

    M2  28.36%   M3  31.59%   M4  32.93%   M5  27.06%   M6  13.25%   M7  3.13%
    route: global route worst setup slack -107.5 ps, hold slack -12.1 ps
    route: after repair round 1 worst setup slack -15.6 ps, hold slack -1.8 ps

The first attempt at detailed routing ran on eight threads. Its first pass
took 53 minutes and left 15,072 markers, against 18,296 in the first pass of
the top's first route, still mostly on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0    538      0     84      0    133      0     11
    Metal Spacing       36    272      0    418      0    484      0     89
    Recheck              9   3714      0   2203      0    519      0    114
    Short                0   1018     24    187      7    307     31    108
    eolKeepOut           0   3159      0    300      0    541      0     57

Its second pass went at the same pace (10% in 5 minutes), so at about 50
minutes a pass the routing could not converge in the time left. That
attempt was stopped, and the top's route stage now stops after the first
pass, on 14 threads, so that the GDS and a whole sign-off run show every
class of violation.

With the limit, the second pass took the markers from 15,072 to 1,792,
and the stage took 82 minutes of detailed routing on 14 threads::

    route: detailed route done in 4916 s, 1792 DRC markers
    report: 5_route worst setup slack -95.6 ps, TNS -1830.2 ps, 44784 cells, SLVT 7.4%

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0     84      0     15      0     17      0      1
    Metal Spacing       15     22      0    161      0     44      0      1
    Recheck              4    444      0    270      0     24      0      0
    Short                0     54      1     11      0     21      0      0
    eolKeepOut           0    390      0     42      0     73      0      3

The markers lie where the top's standard cells are: 1,019 in the band above
the lanes, 675 in the readout strip along the north edge and 98 among the
SRAM pairs. None of the 10 um windows holds more than 54, so the cause is
the density of those two regions (about 68% of the band's rows and 60% of
the strip's are filled after the tree), not a single macro edge.

Setup on the routed top is -95.6 ps, against -15.6 ps on the global routes.
The worst path runs from the readout's read pointer, which drives about 400
loads along the strip through nine buffers, one of them on a wire of 182 ps::

    u_accum.u_readout.read_pointer[1]_reg/QN   423.1
    wire1837/Y (BUFx16f_ASAP7_75t_SL)          683.5
    u_accum.u_readout.dma_data[42]_reg/D      1297.8   required 1202.1   slack -95.6

The fill, the GDS with the eight lanes' layout merged in, and the SPEF were
written by the final stage::

    report: 6_final worst setup slack -95.6 ps, TNS -1830.2 ps, 44784 cells, SLVT 7.4%

.. image:: top-route-second/avg_top_final.png
   :width: 500

Sign-off
--------

``signoff run signoff/avg_top.toml --record -j 14`` ran every check on the
routed top in both modes at SS, TT and FF, with the lane as eight copies of
its signed-off views and GDS::

    PASS  placement    4 of 4 items passed, 57 s
    PASS  bench        25 of 25 items passed, 205 s
    FAIL  crossings    9 of 10 items passed, 234 s
    FAIL  electrical   6 of 13 items passed, 270 s
    FAIL  slack        33 of 39 items passed, 283 s
            fail setup/func/SS: -0.095644 ns (at least 0), u_accum.u_readout.read_pointer[1]_reg/QN to u_accum.u_readout.dma_data[42]_reg/D
            fail hold/shift/SS: -0.20638 ns (at least 0), u_ahb.request_reg/QN to u_regs.u_request_sync.meta_reg/D
    FAIL  clocks       10 of 13 items passed, 858 s
    FAIL  gatesim      22 of 24 items passed, 1050 s
    PASS  power        12 of 12 items passed, 1134 s
    PASS  mutants      2 of 2 items passed, 1138 s
    FAIL  equiv        5 of 6 items passed, 1292 s
    FAIL  ir           0 of 2 items passed, 1303 s
    FAIL  routing      4 of 27 items passed, 1322 s
    FAIL  rtl          4 of 6 items passed, 1402 s
    FAIL  lvs          6 of 7 items passed, 1465 s
            fail shorts: 62 shorts
    FAIL  drc          3 of 10 items passed, 2912 s
            note: the deck ran on 184 of the die's 920 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL avg_top (not signed off): 18 passed; failed: gatesim, equiv, rtl, crossings,
      routing, ir, drc, lvs, slack, clocks, electrical

The top's figures are 7,440.9 um2 of cell area, 573 mm of wire and
233.25 mW in all, with each lane at its own run's 14.72 mW and each SRAM at
2.5 mW (runs/signoff.csv). The levels check passed, since the lane's run
said PASS on the same GDS and RTL. The deck ran on 184 of the 920 windows,
so 736 windows were not checked.

Each miss stands in signoff/pending with its figure. In short:

* crossings: the lockup latches that end the hclk part of chains 3 and 4
  drive the lanes' scan_in, which the lane clocks on core_clk. The path
  carries scan data only and has no [[crossing]] entry yet.
* electrical: scan_mode is held by case analysis in both flow SDCs, so
  repair never buffered its net, and its loads at the clock muxes see
  1.802 ns of slew. The 112 converter ports meet the lane pins with no
  buffer, which the floorplan chose so that every lane sees the same route.
* slack: setup on the read pointer (-95.6 ps), 2 SRAM address pins at FF
  (-6.1 ps), and shift-mode hold from hclk to core_clk registers
  (-206.4 ps at SS). In shift mode both trees carry scan_clk and differ by
  about 180 ps, and the flow repairs hold in the functional mode only.
* clocks: hclk port skew 127.8 ps (limit 125 ps) and clock slew of up to
  305 ps at TT on 96 hclk register pins.
* ir: 2.65% of drop against 2%, worst inside lanes 6 and 3, with the
  supplies taken at the top's pin shapes on M7.
* routing, lvs and drc: the router's unfinished markers, 62 shorts among
  them, some to VDD and VSS.
* rtl: 772 registers' next states differ from the RTL, while equiv finds
  the final netlist equal to the synthesized one. The difference therefore
  lies between the RTL and synthesis. The copies of registers kept apart per
  bank and lane, 399 of which have no partner, are the suspect. Both rtl and
  equiv also see the lanes' scan_in pins, which the RTL ties low, as
  changed inputs.
* gatesim: rx_late_stop fails on the synthesized and the final netlist from
  two random power-up seeds each (sticky FIFO underflow and overflow in
  lanes 3 and 5), while the RTL and the all-ones runs pass. Not diagnosed.

The project's checks
--------------------

``make checks`` ran on what the two sign-off runs wrote (both levels' final
netlists and SPEF, each lane's SPEF read under its instance):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, both modes at SS and FF
     - FAIL: setup -95.6 ps at SS (the read pointer, as in sign-off); hold
       -273.4 ps (func, SS), -203.8 ps (func, FF), -206.4 ps (shift, SS),
       -151.5 ps (shift, FF); 1,101 drivers without parasitics
   * - core_clk insertion and spread, flat, SS with derates
     - insertion at most 434.7 ps over 23,180 flops and 16 macros (limit
       595 ps, pass); spread 142.3 ps (limit 100 ps, FAIL)
   * - Lane table, every instance at SS and FF
     - capture setup at least 250.6 ps, hold at least 223.9 ps, spread
       1.1 ps (limit 40 ps), rx_fclk insertion 49.5 to 61.8 ps at SS; FAIL
       only on the 1,101 drivers without parasitics
   * - Scan chains
     - all nine chains traced from scan_in to scan_out: the lane's 1,839 flops with 1 lockup latch, and the top's eight chains of 3,144 or 3,145 flops each (lane included) with 2 or 3 lockup latches; the lane's chain shifts intact; every chain shifts intact through the routed netlists of both levels (20 of 20 pass)
   * - Four-state reset run
     - 14 of 14 pass on the RTL and the synthesized netlists of both levels
   * - SLVT share
     - lane 1.4% of 24,471 cells, top 7.4% of 44,760 (limit 28%, pass)
   * - Lane utilization and top channels
     - lane 53.0% (limit 58%, pass); widest top channel 12.00 um (limit 12 um, pass); no signal net without routing at either level

The functional hold misses of the flat run are the lanes' rx_fclk to
core_clk synchronizer paths. The lane's SDC excepts them, but the top's
does not, and the flat run reads the top's. The shift-mode misses are the
same hclk to core_clk paths as in sign-off. Which drivers lack parasitics
was not found in this pass. Every signal net of the top has wiring (layout
check), so they are not simply unrouted nets.

Next
----

* Make the top routable: bring the band and the strip below 55% of their
  rows, by making them taller or by letting the placer use the channels
  between the SRAM pairs, and then remove the two-pass limit.
* Split the readout's read pointer into copies along the strip (a report
  reason for an RTL change after freeze), or place the readout compactly.
* Buffer scan_mode with insert_buffer, since repair skips a net held by
  case analysis.
* Repair hold in shift mode as well, or delay the hclk tree to the core
  tree's arrival when scan_mode is high.
* Give the top's functional SDC the lane's rx_fclk to core_clk exceptions,
  which the flat timing check needs.
* Diagnose the gate-level rx_late_stop runs.
* Write the GDS and SPEF without their date, so that a rebuilt stage with
  the same content leaves the stages after it up to date.
