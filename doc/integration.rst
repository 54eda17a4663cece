Taaffeite-AVG integration notes
===============================

Taaffeite-AVG (``avg_top``) is a hard block for the digitizer ASIC in ASAP7.
It contains eight copies of the lane partition ``avg_lane`` in one row along
its south edge, one for each sub-converter of the 9 GS/s converter, and
sixteen ``fakeram_256x64`` SRAMs above them. You place it once, with its
south edge facing the converter. This guide gives what you need to place,
connect, time and test it. The ports and their behaviour are specified in
*Taaffeite-AVG interface*, and the reasons for the sizes below in
*Taaffeite-AVG plan*.

These notes describe release 1.6. Its lane is the one built in run
release-1.4 of the project's runs table. Its top was built in run
release-1.6 from the synthesis, floorplan and placement of run release-1.4
and the clock stage and route of run release-1.5, with the ECO and final
stages run again. Lane figures below come from run release-1.4 and top
figures from run release-1.6, and each table or paragraph names its run.

Both levels are signed off. The lane and the top gave SIGNOFF PASS, also
under the release bars, and sign-off's DRC ran on the 184 of the top's 920
windows that it samples. In sign-off the top meets setup by 6.3 ps at SS
and hold by 1.7 ps at FF, and the lane by 6.3 ps and 12.6 ps. Three of the
project's own checks miss their targets (`Open items`_).

Hand-off views
--------------

You build the views with ``make handoff``. It reads each level's final
database (``6_final.odb``, ``6_final.gds`` and ``6_final.spef`` under
build/avg_lane and build/avg_top) and writes one folder a level under
build/handoff, with a ``manifest.csv`` that names every file, its level, its
mode or corner, the database it came from and the commit (with a note when
the working tree held changes). The views are build outputs and are never
committed. ``HANDOFF_LANE_DIR`` and ``HANDOFF_TOP_DIR`` point the target at
other final databases, and ``HANDOFF_OUT`` at another output folder. The
views of release 1.6 were written from the final databases of runs
release-1.4 (lane) and release-1.6 (top), and ``make handoff-check`` and
``make handoff-check-fail`` both passed on them.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - The flow's final GDS. The top's already contains the eight lanes.
   * - ``LEVEL.lef``
     - Abstract, with every routing layer blocked over the level
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing models at SS, TT and FF in functional mode
   * - ``LEVEL.v``
     - Final netlist, without taps and fill
   * - ``LEVEL.spef``
     - Parasitics of the final layout
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode, as sign-off reads them
   * - ``LEVEL_insertion.txt``
     - Mean ``core_clk`` arrival at the level's registers at SS

Each timing model is written in an openroad session of its own with only its
corner's Liberty loaded, because a session with several corners gives the
fast model the slow clock-to-output. The models are written from a copy of
the functional SDC in which no clock port has a driving cell. A driving cell
on a clock port is counted into every arc of the model (about 21 ps on the
top's ``core_clk`` arcs), while on your die the pin is driven by your own
tree.

The kit's extraction rules hold a single corner, so one extraction serves
SS, TT and FF. You read the same SPEF at every corner.

The SDC files are written back by OpenSTA from the project's constraints,
with every case value and every reference pin resolved, so that you can read
them without the project's scripts. The project's constraint files give the
reason for each exception.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 399.744 x 221.34 um (88,479 um2), in R0
   * - Lane pitch
     - 49.968 um, which is 347 tracks of the 0.144 um M3 and M5 pitch
   * - Lane row
     - Lane k at x = 2.016 + 49.968 k um, y = 2.16 um, every lane in R0
   * - Converter pins
     - South edge, M5, 0.024 um wide, at 0.96 um pitch
   * - Pulse programmer, DMA, ``core_clk``, ``core_rst_n``
     - North edge, centre, M5
   * - AHB-Lite and ``hclk``
     - East edge, M4
   * - Scan
     - West edge, M4
   * - Supply pins
     - ``VDD`` and ``VSS`` straps on M7 (see `Power`_)
   * - Routing layers
     - M1 to M7 used. M8 and above are free over the block.

Because every lane sits on the same track phase, one pin placement serves
all eight lanes, and the top's converter pins stand straight below each
lane's own pins. Each lane has 14 south pins, from west to east:

.. list-table::
   :header-rows: 1

   * - Position in the lane
     - Top-level pin of lane k
   * - 0 to 5
     - ``rx_data[12k]`` to ``rx_data[12k+5]``
   * - 6
     - ``rx_fclk[k]``
   * - 7 to 12
     - ``rx_data[12k+6]`` to ``rx_data[12k+11]``
   * - 13
     - ``rx_frame[k]``

Pin i of lane k lies at x = 2.016 + 49.968 k + 17.292 + 0.96 i um. The
converter's own output pins must repeat this pattern: 14 pins at 0.96 um in
the order above, and the groups at exactly 49.968 um from one lane to the
next, lane 0 at the west. The routes from the converter then have the same
length and layer for every lane, which the capture window depends on.
Each ``rx_fclk`` pin drives one ``BUFx4f_ASAP7_75t_L`` and each
``rx_data`` and ``rx_frame`` pin two ``HB4xp67_ASAP7_75t_R`` delay cells in
series, in a row at y = 1.35 um, straight below the lane pin and at the same
place under every lane, so every converter output sees the same load. The
delay cells give the data and frame inputs the hold that shift mode needs
(see `Timing models`_ for what they cost the capture window).

Ports and budgets
-----------------

Each budget is an external delay at the block's pins, counted from the clock
edge at the time given in the last column. The pulse programmer and the DMA
engine must be clocked from the same ``core_clk`` tree as the block and
balanced to the block's mean insertion, so that their clock edge reaches
their own registers when it reaches the block's port registers. The
converter lanes are timed at the pins against their own forwarded clock.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Shift mode
     - Counted from
   * - ``pp_trigger``, ``pp_step``, ``pp_slot``
     - ``core_clk``
     - Input, 400 ps at most, 0 ps at least
     - Input, 2.5 ns at most, against ``scan_clk``
     - Mean ``core_clk`` insertion at the port registers
   * - ``dma_ready``
     - ``core_clk``
     - Input, 355 ps at most, 0 ps at least
     - Input, 2.5 ns
     - Mean ``core_clk`` insertion
   * - ``dma_data``, ``dma_valid``, ``dma_last``, ``dma_slot``
     - ``core_clk``
     - Output, 445 ps at most, 0 ps at least
     - Output, 2.5 ns
     - Mean ``core_clk`` insertion
   * - AHB-Lite inputs and ``hresetn``
     - ``hclk``
     - Input, 1.1 ns at most, 0 ps at least
     - Input, 2.5 ns
     - Mean ``hclk`` insertion
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     - Output, 1.1 ns at most, 0 ps at least
     - Output, 2.5 ns
     - Mean ``hclk`` insertion
   * - ``rx_data[12k+11:12k]``, ``rx_frame[k]``
     - ``rx_fclk[k]``
     - Valid from 280 ps before to 280 ps after each rising edge (input
       delay 280 ps at least, 608.9 ps at most)
     - Input, 2.5 ns; ``rx_fclk`` held low
     - The ``rx_fclk[k]`` pin
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``scan_clk``
     - Held at 0, ``scan_out`` undefined
     - 2.5 ns each way
     - Mean ``scan_clk`` insertion
   * - ``core_rst_n``
     - none
     - Asynchronous, released inside
     - Held high
     -

Every input is timed with a BUFx4 driver and every output with a 5 fF load.
The pulse programmer and the DMA engine are balanced to the mean
``core_clk`` arrival over the top's own ``core_clk`` registers, which is
370.1 ps at SS in run release-1.6 as sign-off measures it. That figure
counts from the clock source through the BUFx4 driving cell that the
constraints put on every input, about 21 ps at SS. The block's 174
``core_clk`` port registers lie within 19.2 ps of it (44.4 ps allowed).
Counted from the ``core_clk`` pin with no driving cell, as the timing models
count, the same mean is 349.4 ps (``avg_top_insertion.txt``), so the
registers behind your pulse programmer and DMA engine must be clocked about
350 ps after the edge at the block's ``core_clk`` pin. The AHB-Lite master
is balanced in the same way to the mean ``hclk`` arrival, 451.8 ps at SS
with the driving cell, and the 81 ``hclk`` port registers lie within 6.3 ps
of it. The lane's own file gives the lane's mean (123.1 ps, run
release-1.4).

Timing models
~~~~~~~~~~~~~

The models carry nominal arcs. OpenSTA's ``write_timing_model`` sets every
derate aside while it measures, so neither the 5% on-chip variation nor the
SRAM's 10% is in them. When you time the chip with the model and your own
derates, the clock-to-output arcs are derated with the rest of your paths,
but the setup and hold arcs of the inputs are not, and you must keep the
margins below against each input group. An output has one clock-to-output
arc, the late one, which also serves hold, so hold on the outputs needs a
margin too.

``make handoff-check`` reads the top's model back in a session of its own
and compares its arcs with the top's own timing at the same corner on the
same database and SPEF, at SS and FF (``HANDOFF_CHECK_CORNERS``): setup and hold of each input group and the clock to output of each
output group, from each group's worst path. An arc passes within 5 ps, which
covers the model's interpolation over the load on its outputs. The check
judges the nominal arcs and shows the derated ones. ``make
handoff-check-fail`` writes the SS model again with the driving cell left on
every clock port and must see the check fail. The figures below are from
run release-1.6.

.. list-table:: Top model against the top's own timing at SS (run release-1.6, ps)
   :header-rows: 1

   * - Group
     - Arc
     - Top, nominal
     - Model
     - Top, derated
     - Margin to keep
   * - Pulse programmer
     - Setup
     - -103.3
     - -103.4
     - -76.9
     - 26.5
   * - Pulse programmer
     - Hold
     - 237.2
     - 237.2
     - 260.3
     - 23.1
   * - ``dma_ready``
     - Setup
     - 88.1
     - 88.1
     - 126.1
     - 38.0
   * - ``dma_ready``
     - Hold
     - 216.9
     - 216.9
     - 243.0
     - 26.1
   * - DMA outputs
     - Clock to output, late
     - 726.2
     - 725.9
     - 762.5
     - 0.3
   * - DMA outputs
     - Clock to output, early (hold)
     - 470.4
     - 489.3
     - 446.9
     - 17.9
   * - AHB-Lite inputs
     - Setup
     - 43.8
     - 43.8
     - 77.7
     - 33.9
   * - AHB-Lite inputs
     - Hold
     - 305.1
     - 305.1
     - 334.5
     - 29.3
   * - AHB-Lite outputs
     - Clock to output, late
     - 778.8
     - 777.6
     - 817.7
     - 1.3
   * - AHB-Lite outputs
     - Clock to output, early (hold)
     - 691.7
     - 720.6
     - 657.1
     - 27.5
   * - Converter lane, each of eight
     - Setup
     - 188.4
     - 188.4
     - 199.5
     - 11.1
   * - Converter lane, each of eight
     - Hold
     - -113.0
     - -113.0
     - -104.7
     - 8.3

The model's column is read without derates, and the derated column of the
outputs adds 5% to the model's clock-to-output arcs as your chip timing
will. All 24 judged arcs lie within 1.2 ps of the top's nominal timing. The
early clock to output is shown but not judged, because the model has one
clock-to-output arc for each output, the late one, which also serves hold.
The margin is the amount by which the model is optimistic against the
derated timing that sign-off reads, and you must keep it as extra setup or
hold on that group when you time the chip with the model. The converter
lanes need 11.1 ps of setup and 8.3 ps of hold, the derates of the two
delay cells in front of each lane pin; the rest of their paths runs inside
the lanes, whose own models carry no derates either. The lane rows give the
most demanding of the eight lanes, which differ by 0.3 ps at most. The
delay cells move the window in which the converter's data must be valid at
the block's pins about 150 to 185 ps earlier than the lane's own pins need
it, since the lane's SS model of run release-1.4 has a setup arc of 2.2 ps
and a hold arc of 39.4 ps at those pins. The budget of `Ports and
budgets`_, data valid from 280 ps before to 280 ps after each edge, still
covers it, with 53.5 ps of capture setup slack at SS (`Lane table`_).

At FF, where hold is signed off, all 24 judged arcs again lie within 1.0 ps
of the top's nominal timing, and the margins are smaller: 15.5 ps of hold on
the pulse programmer, 16.0 ps on ``dma_ready``, 17.4 ps on the AHB-Lite
inputs, 4.2 ps on the converter lanes, and 8.9 ps and 12.6 ps of output hold
on the DMA and AHB-Lite outputs.

With the driving cell left on the clock ports, the SS check fails on all 24
judged arcs. The ``core_clk`` and ``hclk`` arcs move by 17.9 to 20.9 ps, and
the ``rx_fclk`` arcs by 5.7 to 6.4 ps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Enters at
     - Insertion at SS
     - Skew
   * - ``core_clk``
     - 888.9 ps
     - North edge, centre
     - 370.1 ps mean over its registers; 445.1 ps at most over
       23,528 sinks, flat with derates
     - Port skew 19.2 ps (44.4 ps allowed); flat skew at 5% OCV 111.8 ps,
       which misses the 100 ps allowed
   * - ``rx_fclk[k]``
     - 888.9 ps, any phase
     - South edge, below lane k
     - 67.3 to 79.9 ps at the capture flops (39.4 to 46.5 ps at FF)
     - Capture spread at most 1.9 ps at SS and 1.2 ps at FF
   * - ``hclk``
     - 2.5 ns
     - East edge
     - 451.8 ps mean over its registers
     - Port skew 6.3 ps (125 ps allowed)
   * - ``scan_clk``
     - 10 ns, shift only
     - West edge
     - 464.5 ps mean over the 10,774 top registers in shift mode
     - Port skew 44.8 ps (500 ps allowed)

The figures are from run release-1.6, at SS unless a corner is named. The
flat skew is the worst pair's late arrival less the other's early arrival,
less the credit for the path that the two share. Taken midway between early
and late, where the derates cancel, it is 69.0 ps. Clock slew is at most
47.2 ps at TT on the top's register clock pins, against 60 ps.

The four functional clocks are asynchronous to each other. Each
``rx_fclk[k]`` shares the reference of ``core_clk`` but has an unknown
phase, so it is asynchronous to ``core_clk`` and to the other seven. You
must not constrain any path between them. Each lane crosses to ``core_clk``
through its own FIFO with synchronized Gray pointers. Inside the block, the
one exception at the top between ``core_clk`` and the ``rx_fclk`` clocks
covers the lanes' reset. It bounds the paths from the lanes' reset flops and
the core reset synchronizer to ``rx_fclk*`` only, to one period, with
removal dropped because each lane synchronizes the release.

``scan_mode`` drives a clock mux at the roots of ``core_clk`` and ``hclk``
that selects ``scan_clk``. Inside each lane a second mux replaces
``rx_fclk`` by the lane's ``core_clk`` pin, which then carries ``scan_clk``.
``scan_mode`` is static and must be held at 0 in functional use.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` (0.63 V at SS, 0.7 V at
TT). Its pins are the M7 straps of its grid, upright and 0.544 um wide, in
pairs at a pitch of 5.4 um with each ``VSS`` strap 0.768 um west of its
``VDD`` strap. The first ``VSS`` strap lies at x = 3.52 um and the first
``VDD`` strap at x = 4.288 um. There are 76 ``VSS`` and 75 ``VDD`` pins. All
but two of each run from y = 1.071 um to y = 220.059 um. The pairs at
x = 49.4 um and x = 249.3 um stop at y = 144.696 um, below the SRAM row. You
must connect your M8 grid to every M7 strap, with vias along the whole
height of the block. Sign-off took the supplies on the M7 pin shapes
themselves, so the drop of your grid down to them comes on top of the
figures below.

The 3% limit on static drop is shared out between the levels, because the
drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.63 V
     - Measured
   * - Inside a lane
     - 1%
     - 6.3 mV
     - 0.30% on ``VSS``, 0.26% on ``VDD`` (run release-1.4)
   * - Top, pins to lane and SRAM pins
     - 2%
     - 12.6 mV
     - 1.08% on ``VSS``, 0.80% on ``VDD``, lanes included (run
       release-1.6)
   * - Your grid, to the block's pins
     - none left
     -
     -

Sign-off solves the drop at TT (0.7 V) with the sustained workload's power,
so the measured figures are shares of 0.7 V.

In the sustained workload the block draws 234.2 mW at TT (run
release-1.6). The eight lanes take 117.8 mW (14.72 mW each, from the lane's
own sign-off in run release-1.4), the top's cells and the SRAMs' Liberty
power 76.4 mW, and a further 2.5 mW is assumed for each of the sixteen SRAMs
(40 mW). The SRAM figures are estimates, not measurements.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_mode``
     - 1 selects ``scan_clk`` for every flop, static
   * - ``scan_clk``
     - Shift clock, 100 MHz
   * - ``scan_en``
     - 1 shifts, 0 captures
   * - ``scan_in[k]``, ``scan_out[k]``
     - Chain k, which passes through lane k

There are eight chains. Each holds 3,185 or 3,186 flops, its lane's 1,839
included, and two or three lockup latches, placed wherever the chain passes
from one clock tree to another. Inside a lane the chain starts and ends on
``core_clk`` registers, and the lane's ``rx_fclk`` registers lie between two
lockup latches. The lane's timing model therefore gives ``scan_out`` an arc
from the lane's ``core_clk`` pin, which carries ``scan_clk`` in shift mode.
The flops are SDFH cells with only an inverted output, so every chain
inverts each bit once per flop. Every chain shifted intact through the
routed netlists of both levels in the project's scan check on run
release-1.6.

To enter scan mode, you stop your functional traffic, set ``scan_mode`` to
1 while ``scan_en`` is 0, and then start ``scan_clk``. You shift with
``scan_en`` at 1 for as many ``scan_clk`` cycles as the longest chain. To
leave, you stop ``scan_clk``, set ``scan_en`` and then ``scan_mode`` to 0,
and assert ``core_rst_n`` and ``hresetn`` before any functional use, because
the flops hold shifted data.

Resets
------

Release the resets in this order:

#. Start ``core_clk``, ``hclk`` and the eight ``rx_fclk``.
#. Release ``hresetn``, synchronously to ``hclk`` as AMBA requires.
#. Release ``core_rst_n``. The core domain leaves reset 20 ``core_clk``
   cycles after the first edge that samples it high. Each lane's rx side
   follows two ``rx_fclk`` edges later.
#. Start register accesses. A transfer that starts within 9 cycles of that
   edge gets ERROR, and one that starts 20 cycles or more after it is served.

A lane whose ``rx_fclk`` has not started stays idle, and the block does not
align its stream until every lane runs. The effect of each reset asserted
alone is given in *Taaffeite-AVG interface*, section Resets. In short:

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - Core domain, lanes' core and rx sides, all slots empty, counters 0.
       The core reset synchronizer asserts the resets of the core domain,
       the crossing and each lane straight from its output, beside their
       registered copies, so ``dma_valid`` is 0 from the first edge that
       samples ``core_rst_n`` low. Triggers are ignored until release. AHB
       accesses to core registers get ERROR.
   * - ``hresetn``
     - AHB side only. Core registers keep their values. A transfer in flight
       is not answered, and a write already passed to the core lands whole.
   * - A lane's rx side
     - Has no reset port of its own. It follows ``core_rst_n`` through the
       lane's synchronizer.

In the project's four-state reset check on run release-1.6, ``dma_valid``,
``dma_last``, ``dma_slot``, ``hreadyout`` and ``hresp`` are known in every
simulated cycle after reset, on the RTL and on the synthesized netlists.

Estimates resting on the SRAM's typical view
--------------------------------------------

The ``fakeram_256x64`` has one Liberty view, typical, which stands in at
every corner with a 10% derate each way in the flow and in sign-off. Every
figure that times a path into or out of an SRAM is therefore an estimate:
the top's setup and hold slack on the bank paths, the ``core_clk`` insertion
and skew at the SRAM clock pins, and the readout's paths to ``dma_*``. The
SRAM's 2.5 mW in the power and drop figures is assumed. The timing models
carry the SRAM paths without the 10% derate (`Timing models`_).

Lane table
----------

Every lane instance is timed at its capture flops, flat, at SS and FF: the
worst setup and hold slack of its 13 capture flops, the spread of their
data-to-clock arrival late and early (the lane's skew, limited to 40 ps by
the specification), the skew of ``rx_fclk`` across them and the range of
``rx_fclk`` insertion to them. The table is generated by ``make
handoff-lane-table`` from the lane table check of ``make checks`` on run
release-1.6, in which all 36 checks passed. Every row meets the lane
targets.

.. Generated by flow/handoff/lane_table.py from build/checks/lane_table.csv, run release-1.6

.. list-table::
   :header-rows: 1

   * - Instance
     - Corner
     - Setup slack (ps)
     - Hold slack (ps)
     - Spread, late (ps)
     - Spread, early (ps)
     - rx_fclk skew (ps)
     - rx_fclk insertion (ps)
   * - ``lane[0].u_lane``
     - SS
     - 53.6
     - 366.1
     - 1.3
     - 1.6
     - 0.7
     - 67.3 to 79.8
   * - ``lane[1].u_lane``
     - SS
     - 53.6
     - 366.0
     - 1.2
     - 1.4
     - 0.7
     - 67.3 to 79.9
   * - ``lane[2].u_lane``
     - SS
     - 53.6
     - 366.2
     - 1.6
     - 1.9
     - 0.7
     - 67.3 to 79.9
   * - ``lane[3].u_lane``
     - SS
     - 53.6
     - 366.0
     - 1.4
     - 1.6
     - 0.7
     - 67.3 to 79.8
   * - ``lane[4].u_lane``
     - SS
     - 53.6
     - 366.0
     - 1.4
     - 1.6
     - 0.7
     - 67.3 to 79.8
   * - ``lane[5].u_lane``
     - SS
     - 53.7
     - 366.4
     - 1.5
     - 1.7
     - 0.7
     - 67.3 to 79.8
   * - ``lane[6].u_lane``
     - SS
     - 53.5
     - 366.0
     - 1.4
     - 1.6
     - 0.7
     - 67.3 to 79.8
   * - ``lane[7].u_lane``
     - SS
     - 53.6
     - 366.0
     - 1.2
     - 1.4
     - 0.7
     - 67.3 to 79.8
   * - ``lane[0].u_lane``
     - FF
     - 171.0
     - 312.4
     - 1.0
     - 1.2
     - 0.8
     - 39.4 to 46.5
   * - ``lane[1].u_lane``
     - FF
     - 171.0
     - 312.4
     - 0.9
     - 1.1
     - 0.8
     - 39.4 to 46.5
   * - ``lane[2].u_lane``
     - FF
     - 171.0
     - 312.5
     - 1.1
     - 1.2
     - 0.8
     - 39.4 to 46.5
   * - ``lane[3].u_lane``
     - FF
     - 171.0
     - 312.4
     - 1.0
     - 1.2
     - 0.8
     - 39.4 to 46.5
   * - ``lane[4].u_lane``
     - FF
     - 171.0
     - 312.4
     - 1.0
     - 1.1
     - 0.8
     - 39.4 to 46.5
   * - ``lane[5].u_lane``
     - FF
     - 171.1
     - 312.5
     - 1.0
     - 1.2
     - 0.8
     - 39.4 to 46.5
   * - ``lane[6].u_lane``
     - FF
     - 171.0
     - 312.4
     - 1.0
     - 1.2
     - 0.8
     - 39.4 to 46.5
   * - ``lane[7].u_lane``
     - FF
     - 171.0
     - 312.4
     - 0.9
     - 1.1
     - 0.8
     - 39.4 to 46.5

Open items
----------

The first three items are the misses, and each is listed as pending in the
project's sign-off configuration.

* The ``core_clk`` skew at 5% OCV is 111.8 ps against the 100 ps allowed.
  Its nominal part is 69.0 ps. The worst pair is bank 2's
  ``result_address[2]`` register (445.1 ps late), which the tree aims 40 ps
  late on purpose, against ``u_align.lane[7].entry[7].word[33]`` (321.9 ps
  early). The two share only the root buffer, which gives 11.4 ps of credit.
* Flat timing passes 15 of its 16 checks. It misses functional setup at SS
  by 5.0 ps on a path from ``dma_ready`` to the scheduler's
  ``slot_state[7]``, which sign-off passes at +6.3 ps. The two differ in the
  register that the port budgets are counted from. The flat run takes the
  register nearest the mean of every ``core_clk`` register, the lanes'
  included (lane 1's ``u_fir_i.products_held[47]``, 407.3 ps late at SS).
  Sign-off and these notes take the register nearest the mean of the top's
  own registers (bank 6's ``last_data[36]``, 396.0 ps late), which is 11.3 ps
  earlier. Flat hold passes in both modes, by 17.8 ps at SS and 1.7 ps at
  FF.
* The top's density check fails on one of its 24 regions. The gap between
  two SRAMs of the second macro row at x = 119.0 to 131.0 um holds its cells
  at 58.0% against 55%, because the ``core_clk`` root buffers, 136 leaf
  buffers and 44 of the tree builder's balance loads sit there, against 52
  to 62 leaf buffers in the other gaps.
* The timing models carry no on-chip variation (`Timing models`_).
