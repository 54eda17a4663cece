Trial netlist
=============

These runs took the full-size RTL of both levels through synthesis and
placement at the specification's clock (888.9 ps), with scan flops, clock
gates, 5% derates and 25 ps of setup uncertainty at SS. They set
``LANE_TAPS`` and found the register merging that held the top back.

Synthesis and the tap count
---------------------------

The lane was synthesized at each tap count that the requirements accept
(``make lane-synth`` and ``make lane-synth-taps``). Five taps come nearest the
plan's 24,000 cells a lane, so ``LANE_TAPS`` is 5.

.. list-table::
   :header-rows: 1

   * - Level
     - LANE_TAPS
     - Cells
     - Flops
     - Cell area (um2)
   * - avg_lane
     - 3
     - 17,598
     - 1,479
     - 2,269
   * - avg_lane
     - 4
     - 20,954
     - 1,663
     - 2,726
   * - avg_lane
     - 5
     - 24,933
     - 1,839
     - 3,211
   * - avg_top, own logic
     - 5
     - 39,150
     - 10,446
     - 5,655

The top's own logic is 2.8 times its estimate of 14,000 cells. Most of it is
registers: the alignment queues and delay stages hold 4,745 flops and the
eight bank units 4,513. Nothing was cut or added to change the count. It
stays inside the sign-off size bound of 1.5 times the planned 28,000.

The lane
--------

The lane places at 52% of a 46.08 x 151.2 um core with one scan chain of
1,839 flops and a lockup latch. Setup at SS is met.

::

    report: 3_place worst setup slack 0.6 ps, TNS 0.0 ps, 23988 cells, SLVT 0.2%

.. image:: trial-netlist/avg_lane_place.png
   :width: 120

A first clock tree (``make lane-cts``) gave 114 to 266 ps of core_clk
insertion and 152 ps of skew, against 190 ps and 20 ps in the plan, and
-4.3 ps of setup slack. The lane's views for the top are written from it so
that the top sees a buffered clock. The tree itself is still open.

The top
-------

The first top placement missed by 403 ps. The worst path started at one
bank's A-stage flag and ended in another bank's result register:

::

    Startpoint: u_accum.bank[6].u_bank.a_first_reg
    Endpoint: u_accum.bank[2].u_bank.result_data[54]_reg
    ...   load_slew2604/Y (BUFx12f_ASAP7_75t_SL) ... 27 buffers ...
                                -402.70   slack (VIOLATED)

Flat synthesis had merged the eight banks' equal pipeline registers, and the
eight lane reset flops, into one flop each, so a single flop drove all eight
bank units across the die through about 280 ps of buffers. Input buffers on
the rx pins had also been placed far from their pins. The flow now keeps the
registers that are copied per bank or per lane on purpose (a ``keep`` on
those cells before flattening), each lane has its own reset flop in the RTL,
and ports that are wired straight to a lane pin are left unbuffered.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
   * - top-merged
     - first placement
     - -402.7
     - -225,600
   * - top-buffered
     - input buffers and repair settings
     - -120.9
     - -34,305
   * - top-unmerged
     - registers kept apart, own lane reset flops, rx ports unbuffered
     - +1.2
     - 0

With the registers kept apart the worst path stays inside one bank: the
A-stage flag, the forward mux, the 32-bit add and saturation. It needed
repair to upsize and swap to SLVT, and ended with 2.9% SLVT cells.

::

    report: 3_place worst setup slack 1.2 ps, TNS 0.0 ps, 39220 cells, SLVT 2.9%

The project's placed check on this database passes all 22 items: pins on
their edges, the eight lanes in one row at a pitch of 49.968 um, every rx die
pin within 0.00 um of the lane pin above it, the widest channel between
macros 12.00 um, no row within 1 um of a macro, every supply pin tied, and
eight chains of 1,305 or 1,306 scan flops that take in every scan flop.

.. image:: trial-netlist/avg_top_place.png
   :width: 600

Function and CI
---------------

On the RTL, the testbench's twelve runs pass in 15.5 s of simulation, with
1000 points per kilocycle in the workload. Coverage is 99.75% of lines and
99.49% of branches. The first mutant draw is caught in full (30 of 30 and 20
of 20). A second draw (``--seed 2``) catches 27 of 30 and 18 of 20, and
leaves five survivors that no test catches yet: the ``hrdata`` reset value
outside a data phase, one rx reset synchronizer stage released an edge
early, a low NCO phase bit that the stimulus never carries into, a bank's
``m_valid`` reset value, and a lane NCO's output valid stuck at 1. The whole CI run from a clean clone took
23 minutes and passed its four steps.

What was not run
----------------

Clock trees of the top, routing, GDS, the whole sign-off runs, gate-level
simulation, equivalence, IR drop and DRC were not run. The clock insertion,
skew and capture-spread targets are measured only on placed data so far.
