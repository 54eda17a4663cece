Release 1.6
===========

This run rebuilds the top from its ECO stage in run release-1.5's build
folder, after one change to the flow. The ECO's ``dma_ready`` clock step
uses a BUFx4f SLVT cell and acts only if the latest of the registers behind
the readout's load enable, moved 20 ps later, stays within 35 ps of the
core_clk registers' mean at SS (commit 64db3ae). In run release-1.5 the
step used a BUFx2 SLVT cell without that limit, and sign-off's clocks
check failed on port skew (48.9 ps against 44.4 ps) and clock slew
(66.6 ps at TT against 60 ps).

Every other stage was found up to date by its content hash: the lane and
its views are run release-1.4's, the top's synthesis, floorplan and
placement are run release-1.4's, and the top's clock stage and route are
run release-1.5's.

Top build
---------

``make THREADS=8 top-final`` rebuilt the ECO and final stages. The step
found the routed registers up to 19.3 ps after the mean and left their
clock as routed. The setup repair estimated +4.5 ps, the incremental route
left -0.6 ps, and the SLVT swap mended the six paths under 5 ps. The shift
pass found nothing under its margins::

    eco: 174 core_clk port registers from -9.9 to +19.3 ps of the registers' mean 370.0 ps at SS, 10680 registers in all
    eco: dma_ready's registers at most +19.3 ps of the registers' mean 370.0 ps at SS
    eco: no room under the port skew, dma_ready's registers' clock left as routed
    eco: cells added 7, resized 8, moved 0, removed 0
    eco: incremental detailed route done in 1238 s, 0 DRC markers
    eco: after ECO, ss setup -0.6 ps (TNS -1.2), hold 17.8 ps (TNS 0.0)
    eco: after ECO, ff setup 160.1 ps (TNS 0.0), hold 1.7 ps (TNS 0.0)
    eco_swap: after 39 swaps, setup 10.2 ps at SS and 167.5 ps at FF, hold 17.8 ps at SS and 1.7 ps at FF
    eco: nothing under the margins (setup 3 ps, hold 1 ps), 5_eco_swap.odb copied through to 5_eco.odb
    report: 6_final worst setup slack 5.8 ps, TNS 0.0 ps, 45265 cells, SLVT 5.6%

The seven added cells are six slew buffers and one hold buffer. Against
the routed netlist, the final one's connections differ only by them and by
two swaps of commutative pins; besides, eight cells were resized and 39
swapped to SLVT.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run release-1.5
     - Run release-1.6
   * - ``dma_ready`` clock step
     - 9 leaves behind BUFx2 cells
     - not taken
   * - Cells added, resized, swapped
     - 22, 7, 39
     - 7, 8, 39
   * - Setup at SS, final stage
     - +5.5 ps
     - +5.8 ps
   * - Hold at FF, after the ECO
     - +1.3 ps
     - +1.7 ps
   * - Cells
     - 45,280
     - 45,265

.. image:: release-1.6/avg_top_final.png

Top sign-off
------------

The first sign-off run (``signoff run signoff/avg_top.toml --record -j 7``)
failed one check, rtl, after 2,876 s::

    FAIL  rtl          5 of 6 items passed, 2876 s
            fail registers: 124 of 10778 registers' next states differ from the RTL: u_accum.bank[0].u_bank.in_address[7], u_accum.bank[0].u_bank.in_address[8], u_accum.bank[0].u_bank.in_valid, u_accum.bank[1].u_bank.in_address[7], u_accum.bank[1].u_bank.in_address[8] and 119 more
            note: 8 registers of the RTL have no partner: u_accum.bank[0].u_bank.point_index[1], u_accum.bank[0].u_bank.point_index[0], u_accum.bank[0].u_bank.point_slot[0], u_accum.u_readout.history_bank[2], u_accum.bank[0].u_bank.point_valid and 3 more
            note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

The RTL had not changed since the top's synthesis, and equiv (final
netlist against the synthesized one) passed. Flat synthesis had merged
each of the eight registers with a register of equal next state in
another module: ``take_valid``, ``capture_valid`` and bank 0's
``point_valid`` with the readout's ``history_valid[2]``, ``[3]`` and
``[1]``, bank 0's ``point_index[1:0]`` with the readout's
``history_bank[1:0]``, ``history_bank[2]`` with ``broadcast_index[2]``,
and bank 0's ``point_slot`` with the scheduler's ``done_slot``. The RTL
reader names three of them by the nets of bank 0's inputs. The check had
paired them unaided on the same synthesized netlist in runs release-1.4 and
release-1.5, and this run's final netlist differs from the routed one only
by seven buffers, eight resized cells, two swaps of commutative pins and
39 Vt swaps. Why the pairing failed here was not traced. Commit a09e63b
lists the eight under ``[[retimed]]``, as the check's note says, so that
their cones rest on its random runs. That run and its ``--release`` twin
were stopped, and both were run again.

The second run, ``signoff run signoff/avg_top.toml --record -j 7``, passed::

    PASS  slack        39 of 39 items passed, 689 s
    PASS  clocks       13 of 13 items passed, 1431 s
            port_skew/func/SS/core_clk: 0.019205 ns (at most 0.044445), u_accum.u_readout.dma_data[39]_reg/CLK at 0.3893, mean 0.3701; 0 of 174 port registers over
            slew/func/TT: 47.241 ps (at most 60), u_align.lane[7].entry[7].word[32]_reg/CLK; 0 of 10778 pins over
    PASS  rtl          6 of 6 items passed, 2162 s
    PASS  mutants      2 of 2 items passed, 3450 s
    PASS  drc          3 of 3 items passed, 4288 s
            note: the deck ran on 184 of the die's 920 windows; --seed draws others
            note: 92998 markers lie in 17 rules that stock blocks break too, and are not judged
    SIGNOFF PASS avg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its rows in runs/signoff.csv are kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run release-1.5
     - Run release-1.6
   * - Verdict
     - SIGNOFF FAIL (clocks)
     - SIGNOFF PASS
   * - core_clk port skew at SS
     - 48.9 ps (40 of 174 over)
     - 19.2 ps
   * - Clock slew at TT
     - 66.6 ps (19 pins over)
     - 47.2 ps
   * - Setup at SS, TT, FF
     - +5.5, +127.4, +174.4 ps
     - +6.3, +110.4, +160.5 ps
   * - Hold at SS, at FF
     - +15.7, +1.6 ps
     - +17.8, +1.7 ps
   * - Output setup at SS
     - not read
     - +30.4 ps (``dma_data[37]``)
   * - Power at TT, IR drop
     - 234.2 mW, 1.08%
     - 234.2 mW, 1.08% on VSS and 0.80% on VDD
   * - Mutants (all, control)
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The worst setup path runs from ``dma_ready`` to the scheduler's
``slot_state[7]``, the worst hold path at FF into the scan input of the
readout's ``dma_slot[1]``. The DRC deck ran on a sample of 184 of the 920
windows, as the command does for a die of this size, so 736 windows were
not checked in this run.

``signoff run signoff/avg_top.toml --release --out
build/signoff/avg_top.release -j 4``, beside it, also passed, with the
record check comparing the figures with the rows that the plain run had
just written::

    PASS  drc          3 of 3 items passed, 6566 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS avg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its DRC ran on the same 184 windows.

The ``core_clk`` checks that the lane views put at the lanes' ``rst_n``
pins were read from sign-off's own database, SPEF and SDC with
``report_checks``, in a session of its own outside the flow::

    SS: max_delay/setup group core_clk
    lane[0].u_lane/rst_n (avg_lane)       837.43  713.71  123.72 (MET)
    FF: min_delay/hold group core_clk
    lane[3].u_lane/rst_n (avg_lane)       220.70  253.87   33.17 (MET)

Every lane's pin meets both, the worst by +123.7 ps at SS and +33.2 ps at
FF. The paths into ``rx_fclk`` keep their
maximum delay of one period (397.3 ps of slack at SS, lane 0).

Project checks
--------------

The checks ran on the data of the first sign-off run, which the second
rewrote from the same final database. They were started by target, in
three groups side by side, with the time-out of the scan check raised to
5,400 s by hand::

    flat_timing: FAIL func SS setup: WNS -5.0 ps, TNS -12.9 ps
    flat_timing: pass func SS hold: WNS 17.8 ps, TNS 0.0 ps
    flat_timing: pass func FF hold: WNS 1.7 ps, TNS 0.0 ps
    flat_timing: pass shift FF hold: WNS 1.7 ps, TNS 0.0 ps
    clock_insertion: pass insertion at most 445.1 ps (limit 595) over 23528 sinks
    clock_insertion: FAIL skew 111.8 ps at 5% OCV with the common path credit removed (limit 100)
    clock_insertion: worst pair late 445.1 ps at u_accum.bank[2].u_bank.result_address[2]_reg/CLK
    clock_insertion: worst pair early 321.9 ps at u_align.lane[7].entry[7].word[33]_reg/CLK
    clock_insertion: nominal skew 69.0 ps, 346.0 to 415.0 ps midway between early and late
    lane_table: 36 passed, 0 failed
    scan_shift: 20 passed, 0 failed
    reset_x: 14 passed, 0 failed
    slvt_share: pass avg_top: SLVT 5.6% of 45241 cells (limit 28%)
    layout_check: pass widest channel 12.00 um, between u_accum.bank\[0\].u_bank.u_sram_0.u_macro and u_accum.bank\[0\].u_bank.u_sram_1.u_macro (limit 12 um)
    top_density: FAIL macro row 2 gap 6 at 58.0% (x 119.0-131.0, 164.2-206.2 um, limit 55%)

The scan check traced all 25,486 scan flops and shifted every chain intact.
Its simulation of the top took 3,785 s, over the check's former one-hour
time-out, which now stands at two hours for the simulation alone. The lane
table gives capture setup of at least 53.5 ps at SS and 171.0 ps at FF,
hold of at least 366.0 ps at SS and 312.4 ps at FF, and a capture spread of
at most 1.9 ps.

Three checks fail, and each is listed in signoff/pending:

- The skew at 5% OCV is 111.8 ps against 100 ps. The worst pair is a
  bank's result register, which the tree aims 40 ps late, against an
  alignment entry. They share only the root buffer, so the derates act on
  352.3 ps and 240.5 ps of unshared branch and add 42.8 ps to the 69.0 ps
  of nominal skew.
- Flat setup misses by 5.0 ps on a path from ``dma_ready`` to the
  scheduler's ``slot_state[7]``, which sign-off passes at +6.3 ps. The flat
  run counts the port budgets from lane 1's ``u_fir_i.products_held[47]``
  (407.3 ps at SS), the register nearest the mean of every core_clk
  register, while sign-off counts them from bank 6's ``last_data[36]``
  (396.0 ps), the register nearest the mean of the top's own registers.
- The density check reads the clock stage of run release-1.5, unchanged
  here. The sixth gap of the second macro row holds the core_clk root
  buffers, 136 leaf buffers (21.1 um2) and 44 of the tree builder's
  balance loads (7.7 um2), against 52 to 62 leaf buffers (10 to 13 um2) and
  27 to 32 loads in the other gaps of that row. Its logic cells match
  theirs (29.9 um2 of the top's own gates and 103.7 um2 of the
  accumulator's).

``make checks-fail`` ran on the second sign-off run's data and passed 20
of 20: every check fails on its bad input::

    checks_fail: pass flat_exceptions refused it: flat_timing: FAIL func SS hold: WNS -240.5 ps, TNS -20682.4 ps
    checks_fail: pass clock_skew refused it: clock_insertion: FAIL skew 2434.6 ps at 5% OCV with the common path credit removed (limit 100)
    checks_fail: pass scan_shift refused it: scan_shift: FAIL chain 0: 65 of 65 bits wrong or unknown after 1839 cycles
    checks_fail: 20 passed, 0 failed

A first start of it was stopped, because the second sign-off run emptied
its input folder while it ran. ``make model`` also ran on this commit and
found no error in 4,680,312 states. ``make handoff``, ``make
handoff-check`` and ``make handoff-check-fail`` passed on the final
databases of the lane (run release-1.4) and the top.
