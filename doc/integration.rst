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

Note that the block is not signed off. The figures below come from the
routed tops of runs top-route-second and top-route-third and the lanes of
runs lane-route-fifth and lane-route-seventh, each named where it is quoted
as in the project's runs table, and the open items are listed at the end.

Hand-off views
--------------

You build the views with ``make handoff``. It reads each level's final
database (``6_final.odb``, ``6_final.gds`` and ``6_final.spef`` under
build/avg_lane and build/avg_top) and writes one folder a level under
build/handoff, with a ``manifest.csv`` that names every file, its level, its
mode or corner, the database it came from and the commit (with a note when
the working tree held changes). The views are build outputs and are never
committed. ``HANDOFF_LANE_DIR`` and ``HANDOFF_TOP_DIR`` point the target at
other final databases, and ``HANDOFF_OUT`` at another output folder.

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
on a clock port is counted into every arc of the model (20.3 ps on the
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
     - 399.744 x 227.4 um, in R0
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
The mean ``core_clk`` insertion that the pulse programmer and DMA engine are
balanced to is written into ``avg_top_insertion.txt``. For the routed top of
run top-route-second it is 326.4 ps at SS, counted from the ``core_clk`` pin
with no driving cell. Their registers' clock must therefore arrive 326.4 ps
after the edge at the block's ``core_clk`` pin.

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
every clock port and must see the check fail. The figures below are from the
routed top of run top-route-second.

.. list-table:: Top model against the top's own timing at SS (run top-route-second, ps)
   :header-rows: 1

   * - Group
     - Arc
     - Top, nominal
     - Model
     - Top, derated
     - Margin to keep
   * - Pulse programmer
     - Setup
     - -119.7
     - -119.7
     - -95.3
     - 24.4
   * - Pulse programmer
     - Hold
     - 224.9
     - 224.9
     - 246.4
     - 21.5
   * - ``dma_ready``
     - Setup
     - 103.0
     - 103.0
     - 138.6
     - 35.6
   * - ``dma_ready``
     - Hold
     - 216.8
     - 216.8
     - 238.2
     - 21.3
   * - DMA outputs
     - Clock to output, late
     - 660.5
     - 660.3
     - 693.5
     - 0.2
   * - DMA outputs
     - Clock to output, early (hold)
     - 432.3
     - 453.8
     - 410.7
     - 20.4
   * - AHB-Lite inputs
     - Setup
     - 401.5
     - 401.5
     - 435.7
     - 34.2
   * - AHB-Lite inputs
     - Hold
     - 205.9
     - 205.9
     - 233.4
     - 27.5
   * - AHB-Lite outputs
     - Clock to output, late
     - 680.0
     - 678.9
     - 714.0
     - 1.2
   * - AHB-Lite outputs
     - Clock to output, early (hold)
     - 446.9
     - 467.5
     - 424.5
     - 19.6
   * - Converter lane, each of eight
     - Setup
     - 5.9
     - 5.9
     - 6.0
     - 0.1
   * - Converter lane, each of eight
     - Hold
     - 36.1
     - 36.1
     - 36.2
     - 0.1

The model's column is read without derates, and the derated columns of the
check add 5% to the model's clock-to-output arcs as your chip timing will.
All 24 judged arcs lie within 1.1 ps of the top's nominal timing. The margin
is the amount by which the model is optimistic against the derated timing
that sign-off reads, and you must keep it as extra setup or hold on that
group when you time the chip with the model. The converter lanes need almost none,
because their paths run almost entirely inside the lanes, whose own models
carry no derates either.

At FF, where hold is signed off, all 24 judged arcs again lie within
1.2 ps of the top's nominal timing, and the margins are smaller: 13.1 ps of
hold on the pulse programmer, 13.2 ps on ``dma_ready``, 15.8 ps on the
AHB-Lite inputs, and 9.7 ps and 9.8 ps of output hold on the DMA and
AHB-Lite outputs.

With the driving cell left on the clock ports, the SS check fails on 8 of
the 24 arcs. Every ``core_clk`` arc moves by 20.3 ps, every ``hclk`` arc by
14.4 to 15.6 ps, and the ``rx_fclk`` arcs by 1.7 ps.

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
     - 399.8 ps at most over 23,539 sinks, flat with derates (run top-route-third)
     - 106.9 ps, against 100 ps (open)
   * - ``rx_fclk[k]``
     - 888.9 ps, any phase
     - South edge, below lane k
     - 67.7 to 80.2 ps (39.6 to 46.7 ps at FF), run top-route-third
     - Capture spread 0.9 ps at SS and FF
   * - ``hclk``
     - 2.5 ns
     - East edge
     - not recorded
     - Port skew 127.8 ps, against 125 ps (open)
   * - ``scan_clk``
     - 10 ns, shift only
     - West edge
     - not recorded
     -

The four functional clocks are asynchronous to each other. Each
``rx_fclk[k]`` shares the reference of ``core_clk`` but has an unknown
phase, so it is asynchronous to ``core_clk`` and to the other seven. You
must not constrain any path between them. Each lane crosses to ``core_clk``
through its own FIFO with synchronized Gray pointers.

``scan_mode`` drives a clock mux at the roots of ``core_clk`` and ``hclk``
that selects ``scan_clk``. Inside each lane a second mux replaces
``rx_fclk`` by the lane's ``core_clk`` pin, which then carries ``scan_clk``.
``scan_mode`` is static and must be held at 0 in functional use.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` at 0.63 V (SS). Its pins
are the 37 pairs of M7 straps of its grid, upright, 0.544 um wide, from
y = 2.151 um to the top of the core at about 226.3 um. The pairs repeat every
10.8 um, each ``VSS`` strap 0.768 um west of its ``VDD`` strap, with the
first ``VSS`` strap at x = 6.208 um and the first ``VDD`` strap at
x = 6.976 um. You must connect your M8
grid to every M7 strap, with vias along the whole height of the block. The
drop that sign-off measured came from supplies taken on the M7 pin shapes
themselves, so your grid above them must add little.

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
     - 0.37% (run lane-route-fourth)
   * - Top, pins to lane and SRAM pins
     - 2%
     - 12.6 mV
     - 1.03% on ``VSS``, 1.15% on ``VDD``, lanes included (run top-route-third)
   * - Your grid, to the block's pins
     - none left
     -
     -

In the sustained workload the block draws 117.07 mW in all (run
top-route-third), with each lane at 14.73 mW (run lane-route-seventh) and
each SRAM taken at 2.5 mW. The SRAM figure is an assumption, not a measurement.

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

There are eight chains. Each holds 3,144 or 3,145 flops, its lane's 1,839
included, and two or three lockup latches, placed wherever the chain passes
from one clock tree to another. Every chain shifted intact through the
routed netlists of both levels in run top-route-second.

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
       ``dma_valid`` is 0 and triggers are ignored until release. AHB
       accesses to core registers get ERROR.
   * - ``hresetn``
     - AHB side only. Core registers keep their values. A transfer in flight
       is not answered, and a write already passed to the core lands whole.
   * - A lane's rx side
     - Has no reset port of its own. It follows ``core_rst_n`` through the
       lane's synchronizer.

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
handoff-lane-table`` from the lane table check of ``make checks``. The
figures below come from run top-route-third, with the lane of run
lane-route-seventh, which is not a release run; they must be replaced from
the release run. Every row meets the lane targets.

.. Generated by flow/handoff/lane_table.py from build/checks_topdev/lane_table.csv, run top-route-third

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
     - 251.4
     - 223.0
     - 0.8
     - 0.9
     - 0.8
     - 67.7 to 80.2
   * - ``lane[1].u_lane``
     - SS
     - 251.4
     - 222.9
     - 0.8
     - 0.9
     - 0.8
     - 67.7 to 80.2
   * - ``lane[2].u_lane``
     - SS
     - 251.4
     - 222.9
     - 0.7
     - 0.9
     - 0.8
     - 67.7 to 80.2
   * - ``lane[3].u_lane``
     - SS
     - 251.4
     - 222.9
     - 0.8
     - 0.9
     - 0.8
     - 67.7 to 80.2
   * - ``lane[4].u_lane``
     - SS
     - 251.4
     - 223.0
     - 0.8
     - 0.9
     - 0.8
     - 67.7 to 80.2
   * - ``lane[5].u_lane``
     - SS
     - 251.4
     - 223.0
     - 0.7
     - 0.9
     - 0.8
     - 67.7 to 80.2
   * - ``lane[6].u_lane``
     - SS
     - 251.4
     - 222.9
     - 0.8
     - 0.9
     - 0.8
     - 67.7 to 80.2
   * - ``lane[7].u_lane``
     - SS
     - 251.4
     - 223.0
     - 0.7
     - 0.9
     - 0.8
     - 67.7 to 80.2
   * - ``lane[0].u_lane``
     - FF
     - 258.6
     - 240.1
     - 0.7
     - 0.9
     - 0.8
     - 39.6 to 46.7
   * - ``lane[1].u_lane``
     - FF
     - 258.6
     - 240.1
     - 0.7
     - 0.9
     - 0.8
     - 39.6 to 46.7
   * - ``lane[2].u_lane``
     - FF
     - 258.6
     - 240.1
     - 0.7
     - 0.9
     - 0.8
     - 39.6 to 46.7
   * - ``lane[3].u_lane``
     - FF
     - 258.6
     - 240.1
     - 0.7
     - 0.9
     - 0.8
     - 39.6 to 46.7
   * - ``lane[4].u_lane``
     - FF
     - 258.6
     - 240.1
     - 0.7
     - 0.9
     - 0.8
     - 39.6 to 46.7
   * - ``lane[5].u_lane``
     - FF
     - 258.6
     - 240.1
     - 0.7
     - 0.9
     - 0.8
     - 39.6 to 46.7
   * - ``lane[6].u_lane``
     - FF
     - 258.6
     - 240.1
     - 0.7
     - 0.9
     - 0.8
     - 39.6 to 46.7
   * - ``lane[7].u_lane``
     - FF
     - 258.6
     - 240.1
     - 0.7
     - 0.9
     - 0.8
     - 39.6 to 46.7

Open items
----------

* The block is not signed off. The top's last whole sign-off run (run
  top-route-third) failed on setup (-44.0 ps at SS in a bank's saturating
  add, -4.4 ps on ``dma_valid``), 5 slew pins, three ``scan_out`` ports
  without a buffer and 112 untapped wells in the converter port buffers'
  row. Later builds of the top stop short of detailed routing (runs
  top-route-fourth and top-route-fifth).
* The flat ``core_clk`` spread at the registers is 106.9 ps, against 100 ps
  (run top-route-third).
* In shift mode the converter inputs miss hold into the lanes' capture
  flops by up to 19.3 ps at FF in flat timing (run top-route-third), with a
  minimum input delay of 0 from the top registers' mean scan clock arrival.
* The timing models carry no on-chip variation (`Timing models`_).
* ``hclk`` and ``scan_clk`` insertion are not recorded.
