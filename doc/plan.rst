Taaffeite-AVG plan
==================

Taaffeite-AVG is the phase-cycled echo averager of a pulsed EPR spectrometer's
digitizer. It takes the eight sub-converter streams of a 9 GS/s
time-interleaved converter, mixes each to baseband, decimates them by 8 in a
polyphase filter and accumulates phase-cycled shots into four result slots
held in sixteen SRAMs. It is built in ASAP7 with a 1.125 GHz core clock
(888.9 ps) as two levels. The lane partition ``avg_lane`` (about 23,600 cells)
is hardened once and placed eight times. The top level ``avg_top`` holds the
lanes, the sixteen ``fakeram_256x64`` macros and about 33,000 cells of its own,
about 222,000 cells in all before scan.

The ports, the registers and the outcome of requests that meet are given in
*Taaffeite-AVG interface* and are not repeated here.

Lane data path
--------------

Lane k receives the samples x[8n+k] and their frame strobe on its own
forwarded clock ``rx_fclk[k]``. The stages below run in order, and every
stage boundary is a register.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Stage
     - Clock
     - Work
   * - Capture
     - ``rx_fclk``
     - 13 flops (12 data bits and frame) clustered at the south pins under one
       clock leaf
   * - FIFO
     - ``rx_fclk`` to ``core_clk``
     - 16 entries, 4-bit Gray pointers, two-flop synchronizers each way
   * - NCO
     - ``core_clk``
     - 32-bit phase, octant decode and a 256-entry table of the first octant
   * - Mixer
     - ``core_clk``
     - 12 x 16 bit products, rounded to 18 bits
   * - Filter
     - ``core_clk``
     - ``LANE_TAPS`` taps per branch, each product in two stages (partial
       products and compression, then the final add), sum rounded to 24 bits
   * - Output
     - ``core_clk``
     - ``lane_i``, ``lane_q``, ``lane_frame`` and ``lane_valid`` registered
       at the north pins

The FIFO read side ignores the write pointer until the write side's ready
flag has crossed, and then starts reading when it sees four entries. The fill
settles at six or seven words, and the write side sees at most eleven of
sixteen. This leaves room for phase wander and for a synchronizer that
resolves one cycle late on either side. A lane's latency is fixed after reset
but can differ from its neighbours' by a few cycles, which the top's
alignment absorbs.

The NCO phase runs freely. It advances by ``NCO_STEP`` on every lane sample
(eight times the per-sample phase step) and is continuous across frames.
``NCO_OFFSET`` is loaded only on a frame-flagged sample that arrives while the
lane is armed, and the load disarms the lane. To give all lanes a known phase,
you write 1 to ``CONTROL.NCO_SYNC``. The top then waits for the next frame of
the aligned stream, arms all eight lanes in one cycle, and every lane reloads
on the frame after that. Frames are at least 64 cycles apart and the lanes'
latencies differ by only a few cycles, so all eight reload on the same frame.
Because an ordinary frame never reloads the phase, the mixing phase follows
time continuously, as the spectrometer's own reference does, and echoes stay
coherent from shot to shot.

The top three bits of the phase select the octant and the next eight address
the table, which holds 16-bit sine and cosine for angles 1 to 256 of the first
octant. Angle zero comes from logic. The other seven octants reuse the same
entries with sine and cosine swapped and signs inverted, following "FPGA
Implementation of a Multi-Channel Continuous-Throughput FFT Processor",
Section III-E. The mixer forms I = x cos and Q = -x sin.

Each branch is a direct-form FIR with ``LANE_TAPS`` 16-bit coefficients.
``LANE_TAPS`` is 5, the value of 3 to 5 whose lane comes nearest the planned
24,000 cells (`Cell counts`_). Lane k holds
polyphase component k of the decimating filter, so its coefficients are its
own. One I and one Q word leave every lane in every core cycle whatever
``LANE_TAPS`` is.

Top data path
-------------

The lane outputs pass through these units, one point per core cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Work
   * - ``avg_align``
     - An 8-word queue per lane, released when all eight frame-flagged words
       are in, and the lane's delay d_k of 0 to 3 cycles (``ALIGN_DELAY``)
   * - ``avg_sum``
     - Pipelined adder tree over the eight I and the eight Q words, rounded to
       one complex point of 24-bit I and Q
   * - ``avg_phase``
     - Receiver phase of the shot from ``pp_step``: (I, Q), (Q, -I), (-I, -Q)
       and (-Q, I) for 0, 90, 180 and 270 degrees, as "Design and
       Implementation of Mobile WiMAX (IEEE 802.16e) Physical Layer Using
       FPGA", Butterfly II, does for multiplication by -j
   * - ``avg_sched``
     - Trigger acceptance, slot states and the tag of each point (index i,
       slot s, step and first-shot flag)
   * - broadcast
     - Two register stages that carry point and tag across the die to the
       eight bank units
   * - ``avg_bank``
     - One per bank. The read-modify-write loop beside its SRAM pair
   * - ``avg_readout``
     - Pipelined collection along the north edge into a skid buffer that
       drives ``dma_*``
   * - ``avg_ahb``, ``avg_regs``
     - AHB-Lite subordinate on ``hclk`` and the register file on
       ``core_clk``

The alignment starts from a frame. Words that arrive before a lane's
frame-flagged word are dropped. If the eight frame-flagged words are not all
in within 7 cycles of the first, the top empties all eight queues, counts a
retry in ``ALIGN_RETRIES`` and waits for the next frame. This happens, for
example, when a frame arrives while some lanes are still starting. The window
is one less than the queue depth of 8, so no queue overflows while the top
waits. Once
aligned, every cycle must bring a valid word and the same frame flag from all
eight lanes. If not, the top sets ``STATUS.ALIGN_LOST``, leaves the aligned
state and hunts again. ``STATUS.STREAM_READY`` is 1 only while the stream is
aligned.

Memories and address map
------------------------

The sixteen macros form eight banks of two. Point i of slot s is held as
follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Bank
     - b = i mod 8
   * - Macro of the pair
     - s[1], so slots 0 and 1 share one macro and slots 2 and 3 the other
   * - Macro address
     - {s[0], i[9:3]}, 8 bits
   * - Word
     - {Q[31:0], I[31:0]}

Four slots of 1,024 points are 4,096 words, which is exactly 8 banks x 2
macros x 256 words. The first shot of a record writes its point instead of
adding it, so no clearing pass is needed.

Accumulate loop
---------------

Each ``avg_bank`` runs its own read-modify-write loop next to its SRAM pair.
A point's read cycle and write cycle are the cycles in which its address and
enable, and for a write its data, stand at the macro's pins.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Stage
     - Cycle
     - Work
   * - R
     - 0
     - Read cycle, from the request register at the macro pins
   * - M
     - 1
     - SRAM data into the read register at the pair. The point's address is
       compared with the write at the port in this cycle, and the result is
       registered as a one-hot select
   * - A
     - 2
     - Forward mux over the read data, the write of the previous cycle and
       zero, then 32-bit saturating add of I and Q into the result register
       in the band
   * - T
     - 3
     - Result moves to the write register at the macro pins, which keeps the
       adder off the macro's setup path
   * - W
     - 4, or 5 after a wait
     - Write cycle

Reads of the accumulate stream always win the SRAM port. Within a shot, bank
b is read in cycles b, b+8, b+16 and so on from the shot's start and written
four cycles later, so its reads and writes never meet. At a shot boundary the
bank phase jumps. A bank can then be read in two consecutive cycles (a shot
with N mod 8 = 1 followed by the next shot's point 0), or in the cycle in
which one of its writes is due. Such a write waits one cycle in a one-entry
write queue. A search over all sequences of three and four shots of 4 to 17
points found no longer wait, so the loop takes at most 5 cycles from read
cycle to write cycle, within the 6 cycles that the specification allows.

A record's first shot makes no read. Its points keep their read cycles in
the schedule, but the port is left free in those cycles, and A adds the point
to zero. The word is therefore written whatever the macro held, and the
slot's previous record cannot leak into the new one.

A read must see every write to its address that is made after its own read
cycle. With N of at least 4 and a loop of at most 5 cycles, only the same
point of the adjacent shot can fall in that window, and only for N = 4. In
that case the bank is read in the cycle in which the earlier point's write is
due, so the write waits and is made in the cycle after the later point's
read, which is the later point's M cycle. This is the only write that is ever
forwarded. The model of the loop (`Model checking of the accumulate loop`_)
proves that the write queue and the write register never hold a matching
address when a read's data returns, so the bank compares in M against the
write at the port alone, and A forwards the write made in the previous cycle.
This replaces the three forward sources that the plan first named (the write
register, the write queue and the write of the previous cycle, youngest
first). No other stall or bypass exists.

The readout reads at the lowest priority. It may read bank b in cycle u only
if no point of that bank has its read cycle at u (an accumulate read), at u-4
(a write due at u) or at u-5 (a write that waited until u). First-shot points
count, because their writes still use the port. The rule is computed once in
``avg_readout`` from the scheduler's point output and a five-cycle history of
its banks, so a bank never has to refuse a readout read.

A full slot's readout may start no earlier than 6 cycles after its record's
last read cycle, because the last write can come 5 cycles after it. The RTL
waits 11 cycles. Records are read one at a time in the order in which they
became full, and the slot that enters the reading state is the one at the
head of that order, not the one that has just become full. A readout reads
the record's N words in point order, at most one per cycle. A read reaches
its bank 3 cycles after the request and its word can leave on ``dma_*`` 5
cycles later, so 9 credits (the 8-entry skid FIFO and the output register)
sustain one word per cycle. Requests are made only against free credits,
so ``dma_ready`` can stop the stream at any point while accumulation into
other slots goes on.

Shots and slot states
---------------------

``avg_sched`` samples ``pp_trigger`` with ``pp_step`` and ``pp_slot``. An
accepted trigger's shot covers the slot's N consecutive points and starts 4
cycles after the trigger. If ``pp_trigger`` is sampled at edge e, point 0 of
the shot is the point that ``avg_accum`` samples at edge e+4. A trigger
exactly N cycles after the previous accepted one starts on the next point,
with no gap. A trigger is rejected and
counted while ``STATUS.STREAM_READY`` is 0, when its shot would overlap the
running one, and when its slot is full or being read. Triggers are rejected
until the stream is aligned because a shot taken before then would accumulate
words that belong to no frame, or zeros from a lane that has not started.

A slot moves through its four states as follows. The state codes are in
*Taaffeite-AVG interface*.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - From
     - Event
     - To
   * - empty
     - First shot accepted, ``SLOT_SHOTS`` greater than 1
     - accumulating
   * - empty
     - First shot accepted, ``SLOT_SHOTS`` equal to 1
     - full
   * - accumulating
     - Last shot of the record accepted
     - full
   * - full
     - Readout starts
     - reading
   * - reading
     - Last word sent on ``dma_*``
     - empty

The first accepted shot of a record latches the slot's length and shots per
record, and shots are counted when they are accepted. Writes to those two
registers get an ERROR response while the slot is not empty. If the stream
loses alignment while a shot runs, the shot finishes with zero points in
place of the missing ones and ``STATUS.STREAM_LOST`` is set, and you must
discard that record.

Configuration
-------------

You reach every register over AHB-Lite on ``hclk``. ``avg_ahb`` holds each
transfer in wait states and passes it to ``avg_regs`` on ``core_clk`` over a
four-phase request and acknowledge handshake, with two-flop synchronizers
each way. ``avg_regs`` holds the control, status, slot and counter registers
and reaches each lane's registers over the lane's own ``cfg_*`` port.

The flops that carry a transfer across (request, address, write data and
write flag) are not reset by ``hresetn``. A request that has already been
passed to the core side therefore keeps its own address and data, and its
write lands whole or not at all. The transfer itself is not answered, because
the bus side has been reset. After ``hresetn`` is released, the AHB side holds
a new transfer in wait states until request and acknowledge are both low, and
then serves it.

The core side drives an alive flag, which is set when the core domain leaves
reset and cleared at once when ``core_rst_n`` asserts. The AHB side reads it
through a two-flop synchronizer. While it reads low, the AHB side holds the
request low, answers a transfer to a core register with ERROR, and answers
ERROR to a transfer that was waiting for its acknowledge. Note that the flag
takes two ``hclk`` edges to cross, so a transfer in the first two ``hclk``
cycles after the core domain leaves reset can still get ERROR. The core side
leaves its own reset in a drain state. A request that is still high then is
acknowledged without being performed, and the core side serves nothing until
the request has fallen, so a transfer from before a core reset is never
performed after it.

Resets
------

The table gives what each reset does when it is asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 14 18 40 28

   * - Domain
     - Reset
     - Effect
     - Release
   * - Core
     - ``core_rst_n``
     - Registers to their reset values, all slots empty, counters 0, lanes
       disarmed, the lanes' core side reset. AHB accesses to core registers
       get ERROR, ``dma_valid`` is 0, and triggers are ignored and not
       counted.
     - 20 cycles after the first edge that samples ``core_rst_n`` high (two
       synchronizer stages and a tail of 18)
   * - Lane rx side
     - The lane's core reset, through a synchronizer on ``rx_fclk``
     - Write pointer and capture logic reset, FIFO ready flag low
     - Two ``rx_fclk`` edges after the lane's core side
   * - AHB
     - ``hresetn``
     - The bus side only. Core registers keep their values.
     - None. The first transfer after release is served.

The core and rx reset synchronizers assert asynchronously and release
synchronously. ``hresetn`` is released synchronously to ``hclk``, as AMBA
requires, so the AHB side uses it directly as a synchronous reset, timed like
its other inputs. Every other flop has a synchronous reset, because the kit's
scan flops have no asynchronous reset.

The last stage of a lane's rx reset synchronizer is both the rx reset and the
FIFO's ready flag. The flag therefore falls at once when the core reset
asserts, even with the converter clock stopped, and rises only after an
``rx_fclk`` edge has reset the write pointer. A stopped converter clock makes
the FIFO underflow, which sets the lane's ``UNDERFLOW`` flag and drops
``lane_valid``, and the top loses alignment. Only ``core_rst_n`` clears it. A
lane whose converter clock has not started stays idle, and the top does not
align until it runs.

Clocks and test
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Clock
     - Period
     - Sinks
   * - ``core_clk``
     - 888.9 ps
     - Lanes' core side, top data path, SRAMs, registers
   * - ``rx_fclk[k]``
     - 888.9 ps, unknown phase
     - Lane k's capture flops and FIFO write side
   * - ``hclk``
     - 2.5 ns
     - AHB side of the crossing
   * - ``scan_clk``
     - 10 ns, shift only
     - Every flop in scan mode

The four functional clocks are asynchronous to each other. ``scan_mode``
drives a clock mux at the roots of ``core_clk`` and ``hclk`` at the top that
selects ``scan_clk``. Inside each lane a second mux replaces ``rx_fclk`` by
the lane's ``core_clk`` port, which carries ``scan_clk`` in scan mode. The
muxes sit behind ``avg_clock_mux``. Clock gates (the kit's ICG behind
``avg_clock_gate``) cover register groups with a common enable, mainly
configuration registers and idle bank units, and are held open during
shift.

Scan uses the kit's SDFH flops, swapped in and stitched by the flow's own
script. Each lane has one chain, and top chain k runs from ``scan_in[k]``
through lane k to ``scan_out[k]``. A lockup latch is placed wherever a chain
passes from one clock tree to another, at the lane boundary and between a
lane's rx and core sides. No chain ends on the first stage of a synchronizer.
Once the top's clock tree is built, each stretch of its chains between lockup
latches is ordered again leaf by leaf, so that neighbouring flops in a chain
share a clock buffer and shift-mode hold needs few buffers.

Floorplan
---------

The die's south edge carries the converter pins in lane order, lane 0 at the
west. The lanes sit in one row on that edge at a 50 um pitch, all in R0, so
that one pin placement serves all eight. Each lane's 14 south pins
(``rx_fclk`` in the middle, data bits and frame on either side) lie straight
above the die pins of its lane, which keeps the top-level routes a few
microns long and equal. Inside the lane the data flows north from the capture
flops through the FIFO, NCO, mixer and filter to the output registers at the
north pins, where the core clock, configuration and scan pins also lie.

Above the lanes is a band of top logic (alignment, sum, phase, scheduler,
registers, and each bank unit's point pipeline, adders, queue and forward
logic under its pair). Above the band, each bank's SRAM pair stands over the
lane column of the same number, its two macros facing each other (MY and R0)
across a 12 um channel. The channel holds only the registers that face the
macros and their hold buffers, at about 40% density. Rows under 14 um beside
a macro get no taps from the kit's tap script, so the flow's own script
places taps there. A strip along the north edge holds the readout collection
and the DMA and pulse programmer pins at the centre, with ``core_clk`` and
``core_rst_n`` beside them. AHB-Lite is on the east edge and scan on the
west. Lanes route on M1 to M5 with supply pins on M5. The top routes on M1 to
M7 and joins the grids of the lanes and SRAMs from M6 and M7, with its own
supply pins on M7.

Sizes and margins
-----------------

Cell counts
~~~~~~~~~~~

The counts below come from yosys with the RVT Liberty, before scan.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Part
     - Estimate
     - Cells
     - Flops
   * - ``avg_lane``, ``LANE_TAPS`` = 3
     -
     - 16,300
     -
   * - ``avg_lane``, ``LANE_TAPS`` = 4
     - 24,000
     - 20,100
     -
   * - ``avg_lane``, ``LANE_TAPS`` = 5
     -
     - 23,600
     -
   * - Alignment and sum
     -
     - 17,000
     - 4,745 in the alignment
   * - Accumulate units (``avg_accum``)
     -
     - 14,400
     - 4,513
   * - Top's own logic
     - 14,000
     - 33,000
     -

The top's own logic comes out at more than twice its estimate of 14,000
cells. This is a deviation from the estimate, and nothing is cut or padded to
close it. The estimate undercounted the storage of the alignment and the bank
units. The alignment holds 4,745 flops, of which 3,136 are the eight 8-deep
queues (8 x 8 words x 49 bits) and 1,536 the delay stages. The accumulate
units hold 4,513 flops, about 564 for each bank unit against the 478 assumed
in `Die`_. With their logic these two parts alone are about 31,400 cells. The
top's sign-off configuration plans 28,000 cells, and 33,000 is inside its
size limit of 1.5 times that (42,000 cells).

Lane outline
~~~~~~~~~~~~

The lane's width is fixed at 46 um by the 50 um lane pitch less a 4 um
channel. Its height follows from the area below, at 58% for the routed
lane's cells and taps.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Item
     - Area (um2)
     - Basis
   * - Cells before scan
     - 3,000
     - 24,000 x 0.125 um2, with 23,600 cells measured at ``LANE_TAPS`` = 5
   * - Scan swap
     - 117
     - About 1,600 flops x 0.073 um2 (SDFHx1 at 1.350 um against DFFHQNx1
       at 1.080 um, 0.27 um rows)
   * - Taps and end caps
     - 37
     - About 1,270 cells of 0.029 um2 over 444 rows
   * - Placed
     - 3,154
     - 5.1% over the cells before scan
   * - Routed, with tree and repair
     - 3,240 to 3,720
     - 8% to 24% over the cells before scan in all

At the low end of that growth the core needs 3,240 / 0.58 = 5,586 um2,
which at 46 um is 121 um. The first outline is about 46 x 120 um, in which
the placed lane reads 3,154 / 5,520 = 57.1%. The height is corrected at the first routed run to the
routed area / (0.58 x 46 um), which is 139 um at the high end. The die grows
by the same amount.

The first synthesis at five taps gave 24,933 cells and 3,211 um2, more than
the estimate. The flow therefore sizes the lane from the scan-swapped area
with 16% growth to routing at 58%, which gives 46.08 x 151.2 um. The placed
lane reads 52% of that core (run lane-5taps in the runs table).

Die
~~~

The width holds the lane row of 8 x 46 um + 7 x 4 um = 396 um, with 2 um at
each side, for 400 um. An SRAM pair (2 x 16.72 um + 12 um = 45.44 um) fits
its 50 um column and leaves 4.56 um between pairs. The height is built up as
follows.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Row
     - Height (um)
     - Contents
   * - Lanes
     - 120
     - Eight lane partitions
   * - Channel
     - 4
     - Routes from the lane outputs
   * - Band
     - 19
     - 12 um for alignment, sum, phase, scheduler and registers, and 7 um
       for the bank units' pipelines, adders, queues and forward logic
   * - SRAM row
     - 46
     - 42 um macros with a 2 um halo above and below
   * - North strip
     - 6
     - Readout collection, skid buffer and north pins
   * - Total
     - 195
     -

The band's height is an estimate. A bank unit of about 478 flops is about
310 um2 of cells. Its channel is 8 x 42 um = 336 um2 after the 2 um halo on
either side, and holds about 134 um2 at 40%, so about 176 um2 per bank, or
1,410 um2 in all, moves into 7 x 400 = 2,800 um2 of band at 50%. The rest
of the top's logic was estimated at about 4,800 flops, most of them in the
alignment queues (8 lanes x 8 words x 49 bits), which with their logic is
about 2,600 um2 in 12 x 400 = 4,800 um2 at 54%. Synthesis gives more flops on
both counts (`Cell counts`_), so both areas are likely low. They are checked at the first placed
run of the top.

As built, the die is 399.744 x 227.4 um. The lanes are 151.2 um tall, the
pitch is 49.968 um (the multiple of the 0.144 um track pitch nearest 50 um,
so that every lane sits at the same track phase), and the SRAM row starts at
172.8 um.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The core tree must reach every flop and macro of both levels within 595 ps of
the ``core_clk`` pin with 100 ps of skew or less, measured flat at SS with
the 5% derates. About 450 ps of the tree lies below its last shared buffer,
and the late and early derates spread it by 450 x 0.10 = 45 ps. The budget is
set in derated terms.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Budget (ps)
     - Note
   * - Pin to lane pins
     - 330
     - SRAM leaves and top flops balanced to the lanes' total
   * - Inside a lane
     - 190
     -
   * - Total before derating
     - 520
     - 520 x 1.05 = 546, 49 ps under 595
   * - Skew, OCV
     - 45
     -
   * - Skew, inside a lane
     - 20
     -
   * - Skew, top
     - 25
     -
   * - Skew, SRAM leaves
     - 10
     - Each pair's two 25 fF clock pins on their own leaf
   * - Skew, total
     - 100
     -

A 25 fF SRAM clock pin on a shared leaf would slow that leaf by 12 to 32 ps,
so each pair's leaf is added to the register tree after the tree is built.

As built, the top's core clock has three trees below one root buffer. The
register tree is built by the tree builder for the top's ungated registers.
The 139 clock gates, upsized to ICGx4, get a balanced tree of their own, and
each gate's branch is built below it. The lanes get a trunk of three
buffers, and a lane's registers are clocked the lane's own insertion after
its pin, as the lane's slow view gives it. Delay buffers then go in at the
head of each tree that is more than 12 ps ahead of the latest one, so that
the three trees' registers reach one mean arrival. Each SRAM pair's leaf
buffer stands beside the register-tree net whose arrival best gives that
mean, chosen again twice with the measured delay. Inside the lane, the 13
capture flops have a leaf of their own straight on the capture clock mux.
The pulse programmer and DMA engine are balanced to the measured mean
insertion, which the integration notes give, and the port registers stay at
that mean.

Port budgets
~~~~~~~~~~~~

The port registers' clock arrives at the same mean insertion as the clock of
the pulse programmer and DMA engine, so each budget is the period less the
external delay, the 25 ps setup uncertainty and, on inputs, about 26 ps of
setup for the SDFH flop at SS.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Ports
     - Internal budget
     - Arithmetic
   * - ``pp_*`` to flop
     - 438 ps
     - 888.9 - 400 - 25 - 26
   * - Flop to ``dma_*`` pin
     - 419 ps
     - 888.9 - 445 - 25
   * - ``dma_ready`` to flop
     - 483 ps
     - 888.9 - 355 - 25 - 26
   * - AHB-Lite each way
     - 1,375 ps
     - 2,500 - 1,100 - 25, less setup on inputs

The lane's converter inputs are timed against ``rx_fclk`` at the lane pin,
with an input delay of 280 ps minimum and 888.9 - 280 = 608.9 ps maximum.
With about 100 ps of clock insertion to the capture flops and a pin-to-flop
path d of about 30 ps, setup has 280 + 100 - 25 - 26 - d, about 300 ps, and
hold has 280 + d - 100 - 8 less the hold time, about 180 ps. Both are large,
so the binding figure is the 40 ps spread of data-to-clock arrival across the
13 capture flops, which must hold in all eight placements.

IR drop and cell mix
~~~~~~~~~~~~~~~~~~~~

The drops of the two levels add, so the 3% per rail is shared out as
follows.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Share
     - At 0.63 V
   * - Inside a lane
     - 1%
     - 6.3 mV
   * - Top, pins to lane and SRAM pins
     - 2%
     - 12.6 mV
   * - Total
     - 3%
     - 18.9 mV

Each SRAM is taken to draw 2.5 mW, 40 mW for the sixteen, which is about
63 mA at 0.63 V. SLVT cells stay at 28% or less of each level.

Model checking of the accumulate loop
-------------------------------------

The Murphi model ``model/accum_loop.m`` runs the accumulate loop cycle by
cycle, with the stages, the write queue and the single forward source above,
the slot states, trigger acceptance and the readout's reads. You run it with
``make model``, which checks it in rumur. It covers shot lengths of 4 to 12,
two slots and records of one or two shots, in eight banks with bank = index
mod 8. Data is tracked at one address at a time, and each shot adds 1 to it,
so the tracked word counts its shots modulo 4. Any other address carries an
undefined value, so a read or forward from the wrong address is reported.

The model checks the properties below. The bound on the readout's wait is a
safety property that stands in for the liveness property that no readout
starves, because the liveness proof did not finish.

* Every word equals the sum of its shots, added in trigger order.
* No write waits more than one cycle, and the one-entry queue never
  overflows.
* Only the write made in the previous cycle is ever forwarded.
* The readout reads only finished records, and the slot in the reading state
  is the one being read.
* No readout read is refused by its bank or waits more than 4 cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - States
     - 4,680,312
   * - Errors
     - None
   * - Run time, with compilation, two threads
     - About 3 min 46 s

The model leaves out records of three or more shots, because a shot only
ever meets its predecessor in the loop. A version with three-shot records had
passed 6.07 million states when it was stopped at the five-minute limit.
Rotation and saturation act on the data alone and are left out. So are the
stream's valid and ready signals, the broadcast delay stages, which only
delay the points, and the DMA skid buffer, in place of which the readout may
skip any free cycle.

The counterexamples that the model gave while it was written, each with the
bench run that covers it, are listed in *Taaffeite-AVG design review*.

RTL freeze
----------

The RTL is frozen at commit a98b841, the last change to rtl/. The lane's
routed passes and its whole sign-off run, and the top's placement, clock
trees and global routing, have called for no RTL change since. From now on an RTL change needs a reason from a report,
a review or a failing test, and the commit message names it. Tests, the
model's cases, constraints and the flow may still change.
