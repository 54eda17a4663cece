Top route, third pass
=====================

This pass built the top from its synthesized netlist through placement,
the clock trees and routing with the bank fences of commit f5e28d9, the
clock stage of commit 4011490 and the functional exception for the lanes'
scan_out paths, against the lane views of run lane-route-sixth as they
stood before that lane's ECO (they differ from the views of run
lane-route-seventh by less than 0.3 ps). It ran with make in a build folder
of its own at eight threads (FLOW_THREADS=8), with the lane's outputs copied
into it, so that the lane's own rebuild could not change its inputs midway.

Placement
---------

Each bank's SRAM-facing registers (port, read, last-write and write queue)
fill a fence over the channel's middle half, and the rest of its registers
a fence of whole rows under the pair::

    place: bank 0, channel 286 cells 104 um2 at 42%, under 181 cells 66 um2 at 28%
    place: readout (entry\[|...|dma_), 715 cells at 36% of a 60 um fence in the strip at x = 210 um
    report: 3_place worst setup slack -10.6 ps, TNS -138.6 ps, 39677 cells, SLVT 5.6%

Against run top-place-third (-101.2 ps, TNS -1,439.6 ps), the fence of the
readout's output stage over the DMA pins removed the ``dma_ready`` path, and
the worst path is now the saturating add of bank 2's A stage. The stage took
2,402 s on eight threads.

Clock trees
-----------

::

    clock: 144 clock gates in 14 clusters
    clock: 405 leaves split off wide ones
    clock: balance round 10, core tree, 10717 sinks from 458.8 to 484.2 ps against 478.4 ps, 714 delay buffers, 2 group leaves
    clock: balance round 10, hclk tree, 96 sinks from 463.5 to 475.0 ps against 478.4 ps, 714 delay buffers, 2 group leaves
    [INFO RSZ-0032] Inserted 2054 hold buffers.    (shift mode)
    [INFO RSZ-0032] Inserted 1254 hold buffers.    (functional mode)
    [INFO RSZ-0032] Inserted 3 hold buffers.       (shift mode, ports)
    report: 4_cts worst setup slack -35.4 ps, TNS -924.4 ps, 46077 cells, SLVT 10.1%

The arrivals are the balance routine's own, at SS on placement parasitics,
midway between early and late. The functional hold repair added 1,254
buffers against 2,779 in run top-place-third, with the SRAM pins' hold
uncertainty at 30 ps in place of 50, and shift mode took 2,054 against
1,100.

Region density
--------------

``make checks-density`` (limit 55%) on the clock stage's database:

.. list-table::
   :header-rows: 1

   * - Region
     - Run top-place-third, after the tree
     - This run, after the tree
   * - Band above the lanes, 8 windows
     - 42.1 to 50.6%
     - 46.7 to 56.1% (window 4 fails)
   * - Strip above the SRAMs, 8 windows
     - 37.8 to 53.1%
     - 40.5 to 52.8%
   * - Channels between SRAMs, 8
     - 61.3 to 67.8%
     - 52.4 to 62.3% (6 fail)

The channels fall by 6 to 9 points but still fail in six of eight. In the
channel of bank 6 (62.3%) the fenced registers hold 102.8 um2, clock cells
27.3 um2, hold buffers 23.0 um2 and the registers' logic about 45 um2; in
that of bank 0 (52.4%) the clock cells hold 12.0 um2 and the hold buffers
15.6 um2. Two other fence sets were tried in this session:

* The SRAM-facing registers alone in the channel, with the rest of each
  bank unfenced: a trial placement without repair read the channels at 33%
  and the band at 44.7 to 47.5%, but a bank's A stage and pipeline spread
  from x = 36 to 183 um, partly into the strip.
* The write queue moved from the channel fence to the fence under the pair:
  the placement stage, run in the project's build folder on four threads,
  began its setup repair from -876.9 ps (bank 4's ``result_data[40]``),
  against -51.8 ps in this run, and was stopped. The cause was not found.

The global placer counts 93.7 um2 of fixed cells into every fence of this
floorplan, whatever its place (GPL-0017), so each small fence is sized with
that much more room than its cells need.

Global route
------------

::

    M2  33.75%  M3  28.20%  M4  36.37%  M5  19.50%  M6  14.70%  M7  2.75%
    [INFO GRT-0018] Total wirelength: 681437 um
    route: global route done in 199 s, no overflow
    route: global route worst setup slack -108.1 ps, hold slack -3.9 ps
    route: after repair round 1 worst setup slack -46.4 ps, hold slack 8.1 ps

Against run top-place-third's global route (setup -430.6 ps, hold
-94.8 ps), the bank A stage and the readout no longer route through the
channels and along the strip. The repair added 510 buffers for 465 slew
misses and 86 hold buffers.

Detailed route
--------------

The route stage no longer stops after a set number of passes. The router
converged to no marker in 1 h 42 min on 14 threads::

    pass 0: 14,084 markers   pass 1: 1,668   pass 2: 872   pass 3: 13   then 1, 1, 0
    route: detailed route done in 6397 s, 0 DRC markers
    report: 5_route worst setup slack -44.0 ps, TNS -1261.1 ps, 46865 cells, SLVT 11.1%

In run top-route-second the band and the strip were 60 to 74% full after the
tree and the router was stopped at 1,792 markers after two passes.

The worst setup path is bank 2's saturating add, from ``a_forward`` through
the 32-bit add and the saturation select to ``result_data[4]``: about
760 ps of logic, all SLVT, at -44.0 ps. 73 of 23,312 endpoints miss, by
1.25 ns in all.

The final stage then wrote fill, the GDS with the eight lanes merged in,
and the SPEF from the routed database, without the ECO stage, so that a
whole sign-off run could start at once::

    report: 6_final worst setup slack -44.0 ps, TNS -1261.1 ps, 46865 cells, SLVT 11.1%

.. image:: top-route-third/avg_top_final.png
   :width: 500

Sign-off
--------

``signoff run signoff/avg_top.toml -j 8`` ran on this run's final data in a
second checkout at commit b6ff283, whose build folder held this run's top
and the lane files that it was built against. The lock item is not
applicable there, since the command finds no lock outside the project's
folder. The run overlapped the ECO stage's functional pass on the same
routed database, which was stopped before its routing to leave the cores to
sign-off::

    PASS  size, placement, structure, design, grid, parasitics, corners, bench,
          macros, exceptions, sdc, power, coverage, mutants, goals
    OPEN  electrical   10 of 13 items passed
            fail slew/func/SS and slew/shift/SS: 5 pins over; worst _54404_/A 0.3751 ns (at most 0.32)
            fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[7]
    FAIL  slack        37 of 42 items passed
            fail setup/func/SS: -0.043959 ns, u_accum.bank[2].u_bank.a_forward_reg/QN to
                 u_accum.bank[2].u_bank.result_data[4]_reg/D; 73 of 23312 endpoints miss, by 1.251 ns in all
            fail output_setup/func/SS: -0.004361 ns, u_accum.u_readout.dma_valid_reg/QN to dma_valid
    FAIL  constrained  17 of 19 items passed
            fail crossings/func: rx_fclk0 to core_clk: no bound on the paths to
                 u_align.lane[0].entry[7].word[32]_reg/SI, and 7 more
            fail endpoints/shift: 8 endpoints are unconstrained, the same scan inputs
    FAIL  lvs          6 of 8 items passed
            fail wells: 112 n-wells reach no tap (fill every row): 221.076,1.4175 um, ...
    FAIL  levels       0 of 1 items passed
            fail avg_lane: no run of its own has judged this GDS
    FAIL  record       8 of 18 items passed (run without --record)
    FAIL  crossings, equiv, clocks, routing, ir, gatesim, rtl, drc: only their pending rows,
          on which nothing fails any more
    SIGNOFF FAIL avg_top (not signed off): 15 passed; failed: gatesim, equiv, rtl, crossings,
      routing, ir, drc, lvs, slack, clocks, constrained, levels, record; open: electrical

Its figures: setup -44.0 ps at SS, hold +0.6 ps, 117.07 mW, 588,470 um of
wire, 7,779.6 um2 of standard cells, 39,292 synthesized cells. The DRC deck
ran on 184 of the die's 920 windows. The levels failure comes from this
run's setup: the top merged the lane GDS from before the lane's
seventh-pass ECO, which no lane sign-off run judged.

The other failures name the pending rows of run top-route-second under which
nothing fails any more: hold in both modes, output hold in shift mode, the
unlisted crossing of the lockup latches, the lanes' scan_in pins in
equivalence and RTL comparison, the registers that differed from the RTL,
hclk port skew, clock slew, the rx_late_stop gate-level runs, IR drop, the
routing rules, the shorts and the DRC rules. Those rows are removed. Static IR drop reads
1.15% on VDD and 1.03% on VSS with the lanes, against 2%.

The crossings and endpoints failures come from the functional constraints'
new false path on the lanes' rx_fclk-timed scan_out paths, which left the
scan input after each lane without a bound in any mode. The constraints now
bound that crossing to one period with ``set_max_delay
-ignore_clock_latency`` and drop only its hold. ``signoff run
--only constrained,exceptions,sdc`` on the same data with the changed
constraints passed 19 of 19 constrained items, 3 of 3 exceptions and 30 of
30 sdc items. In shift mode those eight links still have no launch at the
top, since the lane views time scan_out from rx_fclk only.

The n-wells without a tap are those of the 112 converter port buffers in
the row under the lanes, which the floorplan places in a row without taps.

The project's checks
--------------------

``make checks`` ran on this run's final data and sign-off outputs, flat with
the lane's netlist and parasitics of run lane-route-seventh (its ECO added
four buffers inside the lane that this top's lane GDS lacks), with
CHECKS_SIGNOFF pointing at both runs' folders and the clock stage's database
for density:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, functional
     - setup -44.0 ps at SS (fail), +165.2 ps at FF; hold +3.4 ps at SS,
       +0.6 ps at FF; every driver has parasitics
   * - Flat timing, shift
     - setup passes; hold -10.8 ps at SS and -19.3 ps at FF (fail), from
       the converter inputs into the lanes' capture flops
   * - core_clk insertion and spread, flat, SS
     - insertion at most 399.8 ps over 23,539 sinks (pass); spread 106.9 ps
       against 100 ps (fail), from lane[4]'s register block (399.8 ps late)
       to ``u_align.lane[7]`` (292.9 ps early)
   * - Lane table, every instance, SS and FF
     - 36 of 36 pass: capture setup at least 251.4 ps, hold at least
       222.9 ps, data-to-clock spread at most 0.9 ps
   * - Scan shift, every chain
     - 20 of 20 pass: the 8 top chains and the lane's chain traced from
       scan_in to scan_out (25,497 and 1,839 scan flops) and each shifts a
       pattern intact in simulation of the routed netlists

The reset, SLVT share, layout and density checks of that ``make checks``
run had not finished when this record was written; the density figures
above come from ``make checks-density`` on the clock stage's database.
