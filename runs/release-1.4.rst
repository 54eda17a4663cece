Release 1.4 (top not signed off)
================================

This run builds both levels from an empty build folder after three changes
to run release-1.3:

- The core reset synchronizer's output asserts the core domain's reset, the
  AHB link's reset and each lane's reset directly, beside their registered
  copies (commit ec8f735). Before, every synchronous reset behind the
  registered copies acted one edge after the first edge that samples
  ``core_rst_n`` low, so with ``dma_ready`` high one more word left on
  ``dma_*`` in reset. The testbench's core_reset run now checks that no word
  moves after that edge, and resets six streaming records at random phases
  of the cycle. On the old RTL it failed with 8 errors, each a word at the
  next edge, and on the new one it passes (bench 12 of 12).
- The top's lane reset exception runs from the lanes' reset flops and the
  core reset synchronizer to ``rx_fclk*``. It ended at the lanes' ``rst_n``
  pins with no capture clock before, so it also removed the ``core_clk``
  setup and hold checks that the lane views put at those pins.
- The project's clock check judges ``core_clk`` skew at 5% OCV with only
  the shared path's credit removed (commit ee99292). On the lane's sign-off
  data of this run it reads 31.8 ps, against 16.6 ps taken midway between
  early and late.

Lane
----

``make -j2 lane-views top-synth`` from an empty folder. The lane's inputs
differ from run release-1.3 only by a refactored procedure of the scan
stitcher (commit d77cb5b), and every stage gave the same figures::

    synth: 24691 cells in build/avg_lane/1_synth.v                         119 s
    scan_stitch: 1 chains, 1839 flops, 2 lockup latches
    report: 3_place worst setup slack 4.7 ps, TNS 0.0 ps, 23749 cells     269 s
    report: 4_cts worst setup slack 0.2 ps, TNS 0.0 ps, 24914 cells       169 s
    route: after repair round 1 worst setup slack 10.8 ps, hold slack 19.1 ps
    eco: incremental detailed route done in 1003 s, 0 DRC markers
    report: 6_final worst setup slack 6.3 ps, TNS 0.0 ps, 25159 cells, SLVT 1.1%

``signoff run signoff/avg_lane.toml -j 4`` gave SIGNOFF PASS with 28
checks passed, the record among them (setup +6.3 ps at SS, hold +12.6 ps at
FF in shift mode, 14.72 mW, drop 0.30%, mutants 29 of 30, 55 excepted
endpoints)::

    PASS  drc          3 of 3 items passed, 1499 s
    PASS  mutants      2 of 2 items passed, 1612 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS avg_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top build
---------

``make THREADS=8 top-final`` on the lane's views::

    synth: 39730 cells in build/avg_top/1_synth.v                          46 s
    scan_stitch: 8 chains, 10774 flops, 2 lockup latches
    report: 3_place worst setup slack -9.6 ps, TNS -858.9 ps, 40004 cells 885 s
    report: 4_cts worst setup slack 0.3 ps, TNS 0.0 ps, 44600 cells      1087 s
    route: global route done in 248 s, no overflow
    route: global route worst setup slack -121.6 ps, hold slack -12.6 ps
    route: after repair round 1 worst setup slack -51.0 ps, hold slack 3.5 ps
    report: 5_route worst setup slack -53.6 ps, TNS -1613.0 ps, 45246 cells 6435 s

The detailed route started from 15,183 violations and ended with none after
seven passes. The routed top's worst paths start at the readout's
``u_accum.u_readout.fifo_count[1]_reg``, an SDFHx1 whose output drives
21 fF at 275 ps of slew (166 ps from clock to output), through four wire
buffers and the readout's load enable, which fans out to ``dma_valid``,
``dma_data``, ``out_index`` and ``read_select`` (-53.6 ps at
``dma_valid_reg``). Run release-1.3 read -44.4 ps here, on the register
file's read multiplexer, with TNS -76.5 ps.

The ECO took out no clock balance buffer (the 174 port registers lay from
-8.6 to +24.7 ps of the registers' mean of 369.9 ps at SS), repaired setup
and hold with 12 new and 17 resized cells, and swapped 91 cells to SLVT.
A second swap round found no cell left to swap on the 7 paths still under
5 ps::

    eco: routed, ss setup -53.6 ps (TNS -1613.6), hold -8.6 ps (TNS -8.6)
    eco: routed, ff setup 119.7 ps (TNS 0.0), hold -7.0 ps (TNS -7.4)
    eco: incremental detailed route done in 1473 s, 0 DRC markers
    eco: after ECO, ss setup -13.9 ps (TNS -102.2), hold 5.2 ps (TNS 0.0)
    eco: after ECO, ff setup 124.5 ps (TNS 0.0), hold -0.0 ps (TNS -0.0)
    eco_swap: after 91 swaps, setup -11.7 ps at SS and 128.4 ps at FF, hold 5.2 ps at SS and -0.0 ps at FF
    eco: the repairs changed no cell, 5_eco_swap.odb copied through to 5_eco.odb (shift pass)
    report: 6_final worst setup slack -11.4 ps, TNS -18.1 ps, 45258 cells, SLVT 5.7%

The top therefore misses setup by 11.4 ps at SS in the flow. The failing
paths start at the ``dma_ready`` input, whose budget leaves it 355 ps after
the reference register's clock, and run through the readout's load enable
(``_37257_``, an OA21x2) and its buffer tree to ``dma_data`` and
``dma_valid``. One stage of that tree (``wire696``) takes 107 ps, most of it
wire. In run release-1.3 these paths did not reach the top's worst setup
(+6.0 ps, in the alignment), and the RTL change adds no gate between
``dma_ready`` and those registers, so the cause is where this route put the
load enable's tree. Hold at FF is 0.0 ps, rounded,
after the ECO.

.. image:: release-1.4/avg_top_final.png

Top sign-off
------------

``signoff run signoff/avg_top.toml --record -j 10`` on the final top
(output in build/signoff/avg_top). Its checks in the order they reported,
the passing ones shortened::

    FAIL  crossings    9 of 10 items passed, 264 s
            fail synchroniser/u_regs.acknowledge_reg: u_regs.acknowledge_reg to u_ahb.u_sync.meta[0]_reg: stage 1 of 2 (u_ahb.u_sync.meta[0]_reg) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[4], u_ahb.u_sync.sync[0]_reg
    FAIL  slack        36 of 39 items passed, 277 s
            fail setup/func/SS: -0.012662 ns (at least 0), dma_ready to u_accum.u_readout.dma_data[39]_reg/D; 5 of 23298 endpoints miss, by 0.02409 ns in all
            fail hold/func/FF: -4e-06 ns (at least 0), u_regs.slot_registers[0].shots[13]_reg/QN to u_accum.u_sched.shots_per_record[13]_reg/D; 1 of 23250 endpoints miss, by 4e-06 ns in all
            fail hold/shift/FF: -5e-06 ns (at least 0), u_regs.slot_registers[0].shots[13]_reg/QN to u_accum.u_sched.shots_per_record[13]_reg/D; 1 of 34123 endpoints miss, by 5e-06 ns in all
    PASS  exceptions   3 of 3 items passed, 767 s
    PASS  clocks       13 of 13 items passed, 769 s
    PASS  lvs          7 of 7 items passed, 987 s
    PASS  power        12 of 12 items passed, 1111 s
    PASS  ir           2 of 2 items passed, 1716 s
    PASS  gatesim      24 of 24 items passed, 1725 s
    PASS  mutants      2 of 2 items passed, 2439 s
    PASS  drc          3 of 3 items passed, 3168 s
    SIGNOFF FAIL avg_top (not signed off): 27 passed; failed: crossings, slack; not applicable: frozen, antenna, rebuilt, faults, record

With ``--record`` the run wrote the top's rows of runs/signoff.csv even
though it failed. Those rows were not kept, since this top is not to be
released, so the committed rows are still release 1.2's. Among the passing
figures: mutants 30 of 30 and 19 of 20 control, 234.2 mW at TT, drop
1.04%.

The scan reorder of the top's clock stage had put
``u_ahb.u_sync.meta[0]_reg``, the first stage of the AHB request's
synchronizer, at the end of chain 4, so that it also drove ``scan_out[4]``.
The stitcher already kept chain ends off synchronizers' first stages, but
the reorder, which runs after the tree, did not. Commit 1f6c24e makes the
reorder move a trailing first stage back into its stretch; tried on the
placed top, all eight chains then end on ordinary registers. It changes the
clock stage, so the top must be rebuilt from there.

The exceptions check passes, so every exception, the new lane reset
exception among them, matches a path. The setup miss is the one the flow
left (-11.4 ps there), and the hold miss at FF is 0.004 ps on one path
between two core_clk registers.

The ``core_clk`` checks at the lanes' ``rst_n`` pins are now timed in
sign-off. Sign-off's own timing script for func at SS and at FF
(build/signoff/avg_top/timing/func/CORNER/sta.tcl), copied with a
``report_checks -to`` the eight pins added, reported 24 setup and 24 hold
paths against ``core_clk`` and 16 recovery paths bounded by the
exception::

    corner   check                      paths   worst slack (ps)
    SS       setup, core_clk               24   +64.5 (u_core_reset_sync.u_sync to lane[0])
    SS       rx_fclk, max_delay            16   +333.0
    SS       hold, core_clk                24   +122.7 (lane_rst_n[3]_reg to lane[3])
    FF       setup, core_clk               24   +384.4
    FF       hold, core_clk                24   +28.8 (lane_rst_n[3]_reg to lane[3])

Project checks
--------------

On the sign-off data, while the sign-off ran::

    clock_insertion: pass insertion at most 451.5 ps (limit 595) over 23528 sinks
    clock_insertion: FAIL skew 117.2 ps at 5% OCV with the common path credit removed (limit 100)
    clock_insertion: worst pair late 451.5 ps at u_accum.bank[2].u_bank.result_address[2]_reg/CLK
    clock_insertion: worst pair early 322.6 ps at u_align.lane[2].entry[7].word[9]_reg/CLK
    clock_insertion: worst pair common pin clkbuf_0_core_clock/Y, late 97.9 ps, early 86.2 ps, credit 11.7 ps
    clock_insertion: nominal skew 75.7 ps, 345.5 to 421.2 ps midway between early and late
    flat_timing: FAIL func SS setup: WNS -23.8 ps, TNS -127.3 ps
    flat_timing: pass func SS hold: WNS 5.2 ps, TNS 0.0 ps
    flat_timing: FAIL func FF hold: WNS -0.0 ps, TNS -0.0 ps
    flat_timing: FAIL shift FF hold: WNS -0.0 ps, TNS -0.0 ps
    flat_timing: 13 passed, 3 failed

The skew at 5% OCV misses the 100 ps limit, and the miss is listed in
signoff/pending. The worst pair meets at the root buffer. One side is a
bank's result register, which the tree aims 40 ps late for the setup of the
saturating add, and the other an alignment entry, so about 360 ps of each
branch is unshared and its 5% derates add some 36 ps to the nominal 75.7 ps.
On the top's clock stage (estimated parasitics) the same check read
100.1 ps. Flat setup reads the ``dma_ready`` paths 11 ps worse than
sign-off (-23.8 against -12.7 ps), and has not been traced yet.

``make checks-reset`` ran on the RTL and the synthesized netlists of both
levels with the new reset logic, before layout, and passed 14 of 14. The
scan, lane table, SLVT, layout and density checks and ``make checks-fail``
did not run on this data.
