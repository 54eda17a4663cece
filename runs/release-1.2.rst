Release 1.2
===========

This run built both levels from an empty build folder in a clean clone of
the repository, in one pass, and signed them off. It started with ``make
-j2 lane-views top-synth`` and then ``make THREADS=8 top-final`` at commit
2c994a7. The two later commits that the style pass made (d8b4e39 and
e19ded2) change only whole-line comments of the flow's Tcl files, which the
stage hashes leave out: pulled into the clone after the top's final stage,
``make lane-views top-final`` found every stage of both levels up to date.
The sign-off runs, the project's checks and the hand-off ran on that
result.

Build
-----

The lane repeated run release-1.0 exactly: its GDS and its three timing
views are byte for byte those of that run. The top repeated run
top-route-eleventh through the clock trees and then took its own course on
the global routes, whose repair does not repeat from run to run::

    synth: 24691 cells in build/avg_lane/1_synth.v                         44 s
    report: 3_place worst setup slack 4.7 ps, TNS 0.0 ps, 23745 cells     119 s
    report: 4_cts worst setup slack -0.6 ps, TNS -0.6 ps, 24936 cells      75 s
    route: detailed route done in 595 s, 0 DRC markers                    699 s
    report: 6_final worst setup slack 1.5 ps, TNS 0.0 ps, 25188 cells      49 s

    synth: 39703 cells in build/avg_top/1_synth.v                          21 s
    report: 3_place worst setup slack -9.3 ps, TNS -840.9 ps, 39931 cells 372 s
    report: 4_cts worst setup slack -108.1 ps, TNS -8375.8 ps, 44432 cells 413 s
    route: global route done in 98 s, no overflow
    route: global route worst setup slack -171.3 ps, hold slack -10.6 ps
    route: after repair round 1 worst setup slack -28.2 ps, hold slack -17.7 ps
    route: after hold repair worst setup slack -47.2 ps, hold slack -1.4 ps
    route: detailed route done in 2610 s, 0 DRC markers                  3182 s
    report: 5_route worst setup slack -32.0 ps, TNS -247.9 ps, 45070 cells

The hold repair on the global routes cost 19 ps of setup here, against
4 ps in run top-route-eleventh (-39.3 to -35.3 ps), and the routed top came
out 11 ps behind that run's -20.8 ps.

The functional ECO pass took out the same two clock delay buffers as run
top-route-eleventh did. The port registers were up to 65.0 ps late of the
mean before it, against 56.5 ps in that run::

    eco: 174 core_clk port registers from -9.7 to +65.0 ps of the registers' mean 376.4 ps at SS
    eco: 2 clock delay buffers taken out for the port registers: clkbuf_balance208 (16.2 ps above 3 registers), clkbuf_balance550 (31.9 ps above 3 registers)
    eco: cells added 6, resized 10, moved 0, removed 2
    eco: incremental detailed route done in 601 s, 0 DRC markers
    eco: after ECO, ss setup -8.9 ps (TNS -35.6), hold 16.3 ps (TNS 0.0)
    eco_swap: round 1, setup -8.9 ps at SS on 9 paths under 5 ps, 49 cells swapped
    eco_swap: after 49 swaps, setup 7.8 ps at SS and 174.7 ps at FF, hold 16.3 ps at SS and 3.5 ps at FF
    eco: nothing under the margins (setup 0 ps, hold 0 ps), 5_eco_swap.odb copied through to 5_eco.odb
    report: 6_final worst setup slack 7.8 ps, TNS 0.0 ps, 45074 cells, SLVT 5.2%

First sign-off
--------------

``signoff run signoff/avg_top.toml -j 8`` on that top failed one check::

    PASS  slack        39 of 39 items passed, 120 s
    FAIL  clocks       10 of 13 items passed, 420 s
            fail port_skew/func/SS/core_clk: 0.056139 ns (at most 0.044445), u_accum.u_sched.slot_count[22]_reg/CLK at 0.4326, mean 0.3764; 31 of 174 port registers over
            fail port_skew/func/TT/core_clk: 0.049756 ns (at most 0.044445), u_accum.u_sched.slot_count[22]_reg/CLK at 0.3316, mean 0.2819; 25 of 174 port registers over
            fail port_skew/func/FF/core_clk: 0.045266 ns (at most 0.044445), u_accum.u_sched.slot_count[22]_reg/CLK at 0.2749, mean 0.2296; 11 of 174 port registers over

The ECO's clock step had mended the readout's ``dma_slot`` registers, but
the scheduler's ``slot_count`` registers stood 56.1 ps after the mean. Their
leaves also drive registers that are not on port paths, so the step, which
took out a buffer only when every register below it was a late port
register, left them alone. The mean had also fallen from 382.6 ps in run
top-route-eleventh to 376.4 ps. The sign-off runs were stopped at this
point, and the hand-off that had started on this top was discarded.

Wider clock step
----------------

Commit 48d07bf widens the step to every top register on core_clk, as run
top-eco-trial had tried on run top-route-eleventh's routed top. A balance
buffer comes out when every register below it is more than 20 ps late of
the mean and none comes out more than 20 ps early, and the banks' result
registers count 40 ps early, since the tree aims them that late on purpose.
The pass then repairs setup and hold on the new arrivals. Only the top's
ECO and final stages were built again::

    eco: 174 core_clk port registers from -9.7 to +65.0 ps of the registers' mean 376.4 ps at SS, 10680 registers in all
    eco: 14 clock delay buffers taken out above late registers: clkbuf_balance210 (16.1 ps above 2 registers), ...,
         clkbuf_balance139 (24.7 ps above 30 registers), clkbuf_balance326 (21.1 ps above 30 registers), ...
    eco: cells added 6, resized 9, moved 0, removed 14
    eco: incremental detailed route done in 680 s, 0 DRC markers
    eco: after ECO, ss setup -8.9 ps (TNS -35.6), hold 16.7 ps (TNS 0.0)
    eco_swap: after 49 swaps, setup 7.8 ps at SS and 174.7 ps at FF, hold 16.7 ps at SS and 3.5 ps at FF
    report: 6_final worst setup slack 7.8 ps, TNS 0.0 ps, 45062 cells, SLVT 5.2%

.. list-table:: The top through its two ECOs, at SS
   :header-rows: 1

   * - Figure
     - First ECO (commit 2c994a7)
     - Wider clock step (commit 48d07bf)
   * - Clock buffers taken out
     - 2
     - 14
   * - Setup after the functional pass (ps, flow)
     - -8.9
     - -8.9
   * - Setup after the swap pass (ps, flow)
     - +7.8
     - +7.8
   * - core_clk port skew (ps, sign-off)
     - 56.1 (fail)
     - 16.6
   * - Sign-off
     - SIGNOFF FAIL (clocks)
     - SIGNOFF PASS

.. image:: release-1.2/avg_top_final.png

.. image:: release-1.2/avg_lane_final.png
   :width: 120

Sign-off
--------

The lane's ``signoff run signoff/avg_lane.toml -j 3`` and its ``--release``
run (output in build/signoff/avg_lane.release) ran side by side while the
top was built, and both gave SIGNOFF PASS (28 passed), with the lane's
figures of run release-1.0. On the top with the wider clock step,
``signoff run signoff/avg_top.toml -j 8`` and ``--release -j 4`` (output in
build/signoff/avg_top.release) ran side by side::

    PASS  slack        39 of 39 items passed, 213 s
    PASS  clocks       13 of 13 items passed, 503 s
    PASS  lvs          7 of 7 items passed, 530 s
    PASS  gatesim      24 of 24 items passed, 1203 s
    PASS  mutants      2 of 2 items passed, 1725 s
    PASS  drc          3 of 3 items passed, 1996 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS avg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``--release`` run ended with the same line, its lock and record items
included. A third run, ``--record -j 8`` into its own output folder, also
gave SIGNOFF PASS (29 passed, record not applicable) and wrote the top's
rows of runs/signoff.csv from this run. Among the items::

    pass setup/func/SS: 0.007794 ns (at least 0), u_align.flush_reg/QN to u_align.window[1]_reg/D
    pass output_setup/func/SS: 0.000466 ns (at least 0), u_accum.u_readout.dma_data[32]_reg/QN to dma_data[32]
    pass hold/func/FF: 0.003476 ns (at least 0), u_align.lane[7].entry[4].word[14]_reg/QN to u_align.lane[7].entry[5].word[14]_reg/SI
    pass port_skew/func/SS/core_clk: 0.016562 ns (at most 0.044445), u_accum.u_sched.slot_state[2]_reg/CLK at 0.3926, mean 0.3761; 0 of 174 port registers over
    pass port_skew/func/SS/hclk: 0.0081663 ns (at most 0.125), u_ahb.request_reg/CLK at 0.4692, mean 0.461; 0 of 81 port registers over
    pass slew/func/TT: 43.986 ps (at most 60), u_align.lane[7].entry[6].word[36]_reg/CLK; 0 of 10778 pins over
    pass drop/VSS: 0.96443 % (at most 2), 6.75 mV at clkbuf_leaf_33_core_clock (178.308, 205.74)
    pass drop/VDD: 1.0887 % (at most 2), 7.62 mV at clkbuf_feed_clkbuf_gates13 (228.366, 182.79)
    pass total: 234 mW on the run test=workload, mode func, corner TT
    pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)

The output setup of ``dma_data[32]`` has only 0.5 ps to spare at SS,
against 10.4 ps on ``dma_data[31]`` in run top-route-eleventh. The output
budget counts from the mean core_clk arrival, which sign-off read 6.5 ps
earlier here (376.1 ps against 382.6 ps). The flow's own extraction read
no path under 7.8 ps after the ECO, so its output budgets and sign-off's
differ by several ps, and the ECO keeps no margin for that difference. The drop maps are drawn by scripts/drop_map.py
from sign-off's ir/NET.voltage.csv (worst drop in each 1.08 um square, blue
none to red the worst).

.. image:: release-1.2/drop_top_VSS.png

.. image:: release-1.2/drop_top_VDD.png

Project checks and hand-off
---------------------------

``make checks`` on the sign-off data passed 8 of 8::

    flat_timing: pass func SS setup: WNS 1.5 ps, TNS 0.0 ps
    flat_timing: pass func SS hold: WNS 16.7 ps, TNS 0.0 ps
    clock_insertion: pass insertion at most 452.2 ps (limit 595) over 23528 sinks
    clock_insertion: pass skew 73.7 ps, 348.2 to 421.9 ps midway between early and late (limit 100)
    clock_insertion: mean insertion 382.9 ps, late arrivals 371.7 to 452.2 ps, latest late to earliest early 127.6 ps
    lane_table: 36 passed, 0 failed
    scan_shift: 20 passed, 0 failed
    reset_x: 14 passed, 0 failed
    slvt_share: pass avg_top: SLVT 5.2% of 45038 cells (limit 28%)
    layout_check: pass widest channel 12.00 um, between u_accum.bank\[0\].u_bank.u_sram_0.u_macro and u_accum.bank\[0\].u_bank.u_sram_1.u_macro (limit 12 um)
    top_density: pass 24 of 24 regions at or below 55%
    checks: 8 passed, 0 failed

Flat hold at FF is +3.5 ps in both modes, and the lane table's capture
setup is at least 54.1 ps at SS, with spreads of 1.8 ps or less. The clock
check judged skew on midway arrivals for the first time in this run. The
latest late to earliest early figure that it judged before is 127.6 ps,
against 129.5 ps in run top-route-eleventh.

``make checks-fail`` passed 19 of 20. The new case, the clock check on a
lane without its tree, failed on skew as it must::

    checks_fail: pass clock_skew refused it: clock_insertion: FAIL skew 1910.3 ps, 791.4 to 2701.7 ps midway between early and late (limit 100)
    checks_fail: FAIL flat_exceptions (exit 0) did not print '^flat_timing: FAIL func SS hold: WNS -', log in build/checks/fail/flat_exceptions.log

The flat_exceptions case times the flat top with the lane's crossing
exceptions taken out, and expects hold to fail on the lanes' synchronizer
paths. It passed instead (hold +16.7 ps at SS), because the top's own
functional constraints have carried clock-level exceptions between
``rx_fclk*`` and ``core_clk`` since commit 8c1a396, for the lanes'
``scan_out`` paths, and those cover the lanes' internal crossings in the
flat run as well. The case no longer shows that the flat check reads the
lane's exceptions. It stays in as a listed miss.

``make handoff`` wrote every view of both levels, with a manifest that
names commit 48d07bf and a clean tree. ``make handoff-check`` judged 24
arcs at SS and 24 at FF, all within 1.0 ps at SS and 0.9 ps at FF, and
``make handoff-check-fail`` saw all 24 arcs at SS fail on a model written
with the driving cell on the clocks. ``make handoff-lane-table`` wrote the
lane table of the integration notes from this run's lane table check.
