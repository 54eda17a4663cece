Release 1.3 (not finished)
==========================

This run builds both levels again from an empty build folder, after three
changes to release 1.2 (commit 71efec3):

- The lane's scan chain starts and ends on ``core_clk`` registers, with its
  ``rx_fclk`` registers between two lockup latches. In release 1.2 it ended
  on an ``rx_fclk`` register, so the lane view timed ``scan_out`` from
  ``rx_fclk``.
- The top's functional constraints no longer carry clock-level exceptions
  between ``rx_fclk*`` and ``core_clk``. The exception for the lanes'
  chain outputs is gone, since those now leave on ``core_clk``, and the
  exception for the lane resets runs through the lanes' ``rst_n`` pins
  only. In flat timing, the clock-level form also covered the crossings
  inside each lane, which is why the flat_exceptions case of ``make
  checks-fail`` passed in run release-1.2 where it must fail.
- The ECO and final stages read the SDC only after the routed parasitics,
  so that the port budgets take as reference the register nearest the mean
  clock arrival on those parasitics, as sign-off does. Read before them, the
  choice was made on unloaded wires, and in run release-1.2 the flow read
  the output setup of ``dma_data[32]`` at 7.8 ps or more where sign-off read
  0.5 ps.

The machine of this run is about twice as slow as that of run release-1.2
on every stage (top synthesis 47 s against 21 s, lane placement 243 s
against 119 s), so the run did not finish in one session. This record
holds what was measured before the session's landing; its figures name
their stage.

Lane
----

``make lane-views`` from an empty folder (started as ``make -j2 lane-views
top-synth``; the lane's placement was stopped once and started again after
the chain change)::

    synth: 24691 cells in build/avg_lane/1_synth.v                          94 s
    scan_stitch: 1 chains, 1839 flops, 2 lockup latches
    report: 3_place worst setup slack 4.7 ps, TNS 0.0 ps, 23749 cells     243 s
    report: 4_cts worst setup slack 0.2 ps, TNS 0.0 ps, 24914 cells       149 s
    route: global route worst setup slack -202.5 ps, hold slack 9.6 ps
    route: after repair round 1 worst setup slack 10.8 ps, hold slack 19.1 ps
    route: detailed route done in 1599 s, 0 DRC markers                  1838 s
    eco: routed, 62 slew and 0 capacitance violations (func pass)
    eco: incremental detailed route done in 989 s, 0 DRC markers (func pass)
    eco: incremental detailed route done in 1076 s, 0 DRC markers (shift pass, 4 hold buffers)
    report: 6_final worst setup slack 6.3 ps, TNS 0.0 ps, 25159 cells     111 s

The chain ends on ``lane_i[7]_reg``, whose clock root is ``core_clk``; the
first lockup latch is clocked from ``core_clk`` and the second from the
lane's rx clock mux. In the lane's slow view the only pins with arcs
against ``rx_fclk`` are ``rx_data[11:0]``, ``rx_frame`` and ``rst_n``;
``scan_in`` and ``scan_out`` are timed against ``core_clk``.

.. image:: release-1.3/avg_lane_final.png
   :width: 120

Lane sign-off
-------------

``signoff run signoff/avg_lane.toml -j 4`` failed only the record, since
the chain change adds one excepted endpoint in each of the lane's two
crossing exceptions, the new lockup latch's path into
``u_fir_q.products_held[307]_reg/SI``::

    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 55, recorded as 53 (within 0.02)
    SIGNOFF FAIL avg_lane (not signed off): 27 passed; failed: record

``--record`` (output in build/signoff/avg_lane.record) then wrote the lane's
rows of runs/signoff.csv and gave SIGNOFF PASS (27 passed, record not
applicable), and ``--release`` (output in build/signoff/avg_lane.release)
gave SIGNOFF PASS with 28 passed, the lock and the record included::

    pass slack:setup/func/SS | 0.006349 ns (at least 0), u_regs.coefficient_registers[3].coefficient[4]_reg/QN to u_fir_i.products_held[243]_reg/D
    pass slack:hold/shift/FF | 0.012597 ns (at least 0), u_fifo.read_gray[2]_reg/QN to u_fifo.u_read_pointer_sync.meta[2]_reg/D
    pass clocks:port_skew/func/SS/core_clk | 0.010427 ns (at most 0.044445), u_regs.step[31]_reg/CLK at 0.1627, mean 0.1523; 0 of 472 port registers over
    pass clocks:port_skew/func/SS/rx_fclk | 0.034376 ns (at most 0.044445), u_capture.data[6]_reg/CLK at 0.05579, mean 0.09017; 0 of 13 port registers over
    pass clocks:slew/func/TT | 39.289 ps (at most 60), u_fir_q.products_held[206]_reg/CLK; 0 of 1843 pins over
    pass ir:drop/VSS | 0.29871 % (at most 1), 2.09 mV at clkbuf_2_0_0_core_clk (21.816, 43.2)
    pass ir:drop/VDD | 0.25943 % (at most 1), 1.82 mV at clkbuf_2_2_0_core_clk (21.654, 101.25)
    pass power:total | 14.72 mW on the run test=workload, mode func, corner TT
    pass mutants:all | 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    SIGNOFF PASS avg_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Utilization is 58.9% of the core by sign-off's areas (3,481.8 of
5,974.2 um2), the die 6,370.1 um2, the register mean 123.1 ps at SS from
the ``core_clk`` pin in the views. Setup is 4.8 ps better than in release
1.2 and hold at FF 0.8 ps better.

Top build
---------

``make top-final``, on the lane's new views::

    synth: 39703 cells in build/avg_top/1_synth.v                          47 s
    scan_stitch: 8 chains, 10774 flops, 2 lockup latches
    report: 3_place worst setup slack -9.6 ps, TNS -858.9 ps, 39931 cells 776 s
    report: 4_cts worst setup slack -109.9 ps, TNS -8463.5 ps, 44435 cells 821 s
    route: global route done in 211 s, no overflow
    route: global route worst setup slack -253.7 ps, hold slack -7.2 ps
    route: after repair round 1 worst setup slack -20.8 ps, hold slack -7.1 ps
    route: after hold repair worst setup slack -22.3 ps, hold slack 2.1 ps
    route: detailed route done in 6235 s, 0 DRC markers
    report: 5_route worst setup slack -44.4 ps, TNS -76.5 ps, 45068 cells

The hold repair on the global routes cost 1.5 ps of setup here, against
19 ps in run release-1.2. The detailed route started from 14,621
violations and took four passes. The routed top's worst path is the
register file's read multiplexer, ``u_regs.address[4]_reg`` to
``u_regs.response_rdata[28]_reg`` (-44.4 ps), through two AO21x1 and OA21x2
gates that each drive a long wire (242 and 185 ps of slew).

The functional ECO pass took out 8 clock balance buffers above late top
registers (174 port registers from -12.8 to +52.3 ps of the mean 386.1 ps
at SS before it)::

    eco: routed, ss setup -44.4 ps (TNS -76.5), hold 2.5 ps (TNS 0.0)
    eco: routed, ff setup 174.4 ps (TNS 0.0), hold 1.1 ps (TNS 0.0)
    eco: routed, 5 slew and 0 capacitance violations
    eco: cells added 5, resized 6, moved 0, removed 8
    eco: incremental detailed route done in 1483 s, 0 DRC markers
    eco: after ECO, ss setup -0.0 ps (TNS -0.0), hold 2.5 ps (TNS 0.0)
    eco: after ECO, ff setup 174.4 ps (TNS 0.0), hold 1.1 ps (TNS 0.0)
    eco_swap: round 1, setup -1.0 ps at SS on 13 paths under 5 ps, 73 cells swapped
    eco_swap: after 73 swaps, setup 6.0 ps at SS and 174.4 ps at FF, hold 2.5 ps at SS and 1.1 ps at FF
    eco: nothing under the margins (setup 0 ps, hold 0 ps), 5_eco_swap.odb copied through to 5_eco.odb (shift pass)
    report: 6_final worst setup slack 6.0 ps, TNS 0.0 ps, 45065 cells, SLVT 5.3%   313 s

``make top-final`` took 194 minutes in all. Hold at FF is only 1.1 ps, the
ECO's hold margin being 0.

.. image:: release-1.3/avg_top_final.png

Flat timing with and without the lane's exceptions
--------------------------------------------------

The flat check was run on the routed top before its ECO (netlist written by
checks/write_netlist.tcl from build/avg_top/5_route.odb, the route stage's
SPEF, and the lane's sign-off netlist and parasitics), once with the
constraints as committed and once with the SDC copy of the
flat_exceptions case, whose lane file has no crossing exceptions::

    with the lane's exceptions:
    flat_timing: FAIL func SS setup: WNS -44.4 ps, TNS -76.5 ps
    flat_timing: pass func SS hold: WNS 2.5 ps, TNS 0.0 ps
    without them:
    flat_timing: FAIL func SS setup: WNS -56.3 ps, TNS -468.7 ps
    flat_timing: FAIL func SS hold: WNS -245.4 ps, TNS -21364.6 ps

The worst hold path without them is inside a lane, from
``lane[4].u_lane/u_fifo.write_gray[2]_reg`` (``rx_fclk4``) to
``lane[4].u_lane/u_fifo.u_write_pointer_sync.meta[2]_reg`` (``core_clk``),
so the top's narrowed exceptions no longer cover the lanes' crossings, and
the flat check's result depends on the lane's exceptions, as the
flat_exceptions case requires. Setup fails in both runs because this is
the routed top before its ECO (the flow's own -44.4 ps).

``make checks-fail CHECKS_STAGE=place`` on the placed data passed 20 of
20, but its flat_exceptions case proves nothing there: it times the placed
top with propagated clocks and no tree, where it read -100.1 ns of setup
and -89.8 ns of hold, so its failure there need not come from the missing
exceptions (the run with the exceptions was not made on that data). The
case has not yet run on the final data.

Top sign-off
------------

``signoff run signoff/avg_top.toml -j 8`` (output in build/signoff/avg_top)
read the SDC of commit 71efec3 and failed the exceptions check::

    FAIL  exceptions   2 of 3 items passed, 577 s
            fail paths: 2 of 14 exceptions match no path in any mode: set_max_delay at constraints/avg_top_func.sdc:109, set_false_path at constraints/avg_top_func.sdc:110

Those are the lane reset exception, written ``-through`` the lanes'
``rst_n`` pins. In the top's own timing the lanes are macros, and their
views put the recovery check of ``rst_n`` against ``rx_fclk`` at that very
pin, so the pin ends the path and is not passed through. The paths were
timed as ordinary ``core_clk`` to ``rx_fclk`` paths instead, and met.
Commit 0101ae8 ends the exception at those pins (``-to``); in flat timing,
where the pins are a module's, it matches nothing and the lane's own
exceptions cover the lanes' reset synchronizers. While that run went on,
``signoff run --only exceptions,sdc,constrained,slack,crossings,clocks``
on the same top with the new SDC (output in build/signoff/avg_top.sdcfix)
passed all six::

    pass exceptions:paths | 0 of 14 exceptions match no path in any mode
    pass slack:setup/func/SS | 0.006018 ns (at least 0), u_align.lane[4].read_pointer[1]_reg/QN to u_align.lane[4].stage[0][43]_reg/D
    pass slack:output_setup/func/SS | 0.039347 ns (at least 0), u_accum.u_readout.dma_slot[1]_reg/QN to dma_slot[1]
    pass slack:hold/func/FF | 0.001135 ns (at least 0), u_align.lane[0].entry[0].word[4]_reg/QN to u_align.lane[1].entry[7].word[6]_reg/SI
    pass clocks:port_skew/func/SS/core_clk | 0.022445 ns (at most 0.044445), u_accum.u_readout.dma_slot[0]_reg/CLK at 0.4105, mean 0.3881; 0 of 174 port registers over
    pass clocks:port_skew/func/SS/hclk | 0.008306 ns (at most 0.125), u_ahb.request_reg/CLK at 0.4674, mean 0.4591; 0 of 81 port registers over
    pass clocks:port_skew/shift/SS/scan_clk | 0.043437 ns (at most 0.5), u_accum.bank[4].u_bank.port_readout_reg/CLK at 0.5189, mean 0.4755; 0 of 10774 port registers over
    pass clocks:slew/func/TT | 44.015 ps (at most 60), u_align.lane[0].entry[4].word[15]_reg/CLK; 0 of 10778 pins over
    SIGNOFF PARTIAL avg_top (not signed off): 6 passed

The SDC file was edited while the whole run went on, after its timing,
exception and constraint checks had reported; its later checks (power,
ir, gatesim, drc, mutants and the rest) judge no exceptions, though they
may have read the edited file. Its verdict:

::

    PASS  lvs          7 of 7 items passed, 860 s
    PASS  ir           2 of 2 items passed, 1304 s
    PASS  gatesim      24 of 24 items passed, 1360 s
    PASS  mutants      2 of 2 items passed, 2180 s
    PASS  drc          3 of 3 items passed, 3102 s
    FAIL  record       17 of 19 items passed, 0 s
            fail excepted_endpoints: 180, recorded as 212 (within 0.02)
            fail exceptions: 14, recorded as 16 (within 0.02)
    SIGNOFF FAIL avg_top (not signed off): 28 passed; failed: exceptions, record; not applicable: frozen, antenna, rebuilt, faults

The record fails because the top's rows of runs/signoff.csv are still
those of release 1.2, whose constraints had two more exceptions (the chain
outputs' pair) and covered 32 more endpoints. No ``--record`` run was
made, since this top is not to be released as built. Among the passing
items: mutants 30 of 30 (1 equivalent) and 19 of 20 control, power 234 mW
at TT, drop 1.149% on VSS and 1.029% on VDD.

The output setup now has 39.3 ps at SS, on ``dma_slot[1]``. The flow's
final database, with its SDC read after the SPEF as the final stage now
does, read 38.5 ps on that port, 40.6 ps on ``dma_data[18]`` (sign-off
41.5 ps) and 48.3 ps on ``dma_data[31]`` (sign-off 49.2 ps); the flow
takes ``u_accum.bank[1].u_bank.a_point_q[14]_reg`` as its reference
register and sign-off ``u_accum.bank[6].u_bank.queue_data[7]_reg``. The
drop maps are drawn by scripts/drop_map.py from sign-off's
ir/NET.voltage.csv (worst drop in each square, blue none to red the
worst): 8.04 mV (1.15%) on VSS and 7.21 mV (1.03%) on VDD at their worst
node.

.. image:: release-1.3/drop_top_VSS.png

.. image:: release-1.3/drop_top_VDD.png

Project checks
--------------

``make checks`` ran on the sign-off data while the SDC was edited, so its
flat timing was run again after the edit as ``make checks-flat-timing
CHECKS_DIR=build/checks_flat2``, which gave the same figures::

    flat_timing: pass func SS setup: WNS 6.0 ps, TNS 0.0 ps
    flat_timing: pass func SS hold: WNS 2.5 ps, TNS 0.0 ps
    flat_timing: pass func FF hold: WNS 1.1 ps, TNS 0.0 ps
    flat_timing: pass shift FF hold: WNS 1.1 ps, TNS 0.0 ps
    flat_timing: 16 passed, 0 failed
    clock_insertion: pass insertion at most 458.9 ps (limit 595) over 23528 sinks
    clock_insertion: pass skew 71.6 ps, 360.0 to 431.6 ps midway between early and late (limit 100)
    lane_table: 36 passed, 0 failed

The lane table's capture setup is at least 53.5 ps at SS, its hold at
least 312.4 ps and its spread at most 1.9 ps. The scan shift check was
still simulating the top's chains when this record was written, and the
reset, SLVT, layout and density checks had not started; they are not
counted here.

``make checks-fail`` on the final data, with commit 0101ae8's SDC, passed
20 of 20::

    checks_fail: pass flat_exceptions refused it: flat_timing: FAIL func SS hold: WNS -253.3 ps, TNS -22166.7 ps
    checks_fail: 20 passed, 0 failed

The pending row for the check failures is therefore removed.

The top's layout was built with commit 71efec3's SDC. With commit
0101ae8's, the stage hashes rebuild the top from its floorplan; that
rebuild has not run, so this top is not yet a release.
