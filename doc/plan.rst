Taaffeite-AVG plan
==================

Taaffeite-AVG is the phase-cycled echo averager of a pulsed EPR spectrometer's
digitizer. It takes the eight sub-converter streams of a 9 GS/s
time-interleaved converter, mixes each to baseband, decimates them by 8 in a
polyphase filter and accumulates phase-cycled shots into four result slots
held in sixteen SRAMs. It is built in ASAP7 with a 1.125 GHz core clock
(888.9 ps) as two levels. The lane partition ``avg_lane`` (24,691 cells at synthesis)
is hardened once and placed eight times. The top level ``avg_top`` holds the
lanes, the sixteen ``fakeram_256x64`` macros and 39,703 cells of its own,
about 237,000 cells in all at synthesis (run top-route-eighth).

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
24,000 cells (`Cell counts`_). Lane k holds polyphase component k of the
decimating filter, so its coefficients are its own. One I and one Q word
leave every lane in every core cycle whatever ``LANE_TAPS`` is.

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
waits. Once aligned, every cycle must bring a valid word and the same frame
flag from all eight lanes. If not, the top sets ``STATUS.ALIGN_LOST``, leaves
the aligned state and hunts again. ``STATUS.STREAM_READY`` is 1 only while
the stream is aligned.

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
macros x 256 words. No clearing pass is needed, because the first shot of a
record writes its point instead of adding it.

Accumulate loop
---------------

Each ``avg_bank`` runs a read-modify-write loop next to its SRAM pair.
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

Readout
-------

Records are read one at a time in the order in which they became full. A
full slot's readout may start no earlier than 6 cycles after its record's
last read cycle, because the last write can come 5 cycles after it, and the
RTL waits 11 cycles. The slot that enters the reading state is the one at the
head of that order, not the one that has just become full. The readout reads
the record's N words in point order, at most one per cycle. A request made in
cycle t reads its bank in cycle t+3, so the readout makes it only if the
free-cycle rule above allows a read in that cycle.

The readout is a pipeline that follows the floorplan. A request goes out from
the readout's control at the centre of the die to a register on its side,
and from there to the request register of its bank unit. The word comes back
from the bank's read register through a register above its pair of banks and
one on its side to the skid buffer and the DMA port registers at the centre
of the north edge. Every stage is a register, and no stage has a wire longer
than about 100 um. No path therefore crosses more than a quarter of the
400 um die in one cycle. The stages of a request made in cycle t are as
follows.

.. list-table::
   :header-rows: 1
   :widths: 14 36 30 10 10

   * - Stage
     - Registers
     - Place
     - Cycle
     - Wire (um)
   * - Request
     - ``u_readout``: the decision from ``next_index``, ``outstanding`` and
       the bank history
     - Centre
     - t
     -
   * - Side request
     - ``u_readout.request_side[h]``: a select bit for each bank of the side,
       row and slot (h = 0 for banks 0 to 3, 1 for banks 4 to 7)
     - Band, x = 100 um (west) and 300 um (east)
     - t+1
     - 100
   * - Bank request
     - ``bank[b].u_bank.request_pending`` and ``request_address``
     - Bank b's logic under its pair
     - t+2
     - 75
   * - Read cycle
     - ``bank[b].u_bank.port_*``
     - Channel of pair b
     - t+3
     - short
   * - Read data
     - ``bank[b].u_bank.read_data`` and ``read_valid``
     - Bank b's logic under its pair
     - t+5
     - short
   * - Pair
     - ``u_readout.collect_pair[p]``: the word of bank 2p or 2p+1
     - North strip, x = 50 + 100p um
     - t+6
     - 80, about 55 of it past the SRAMs
   * - Side
     - ``u_readout.collect_side[h]``: the word of pair 2h or 2h+1
     - North strip, x = 125 um (west) and 275 um (east)
     - t+7
     - 75
   * - Skid buffer
     - ``u_readout.entry[e]``, ``write_select``, ``read_select``,
       ``fifo_count``
     - North strip, centre
     - t+8 or later
     - 75
   * - DMA port
     - ``u_readout.dma_data``, ``dma_valid``, ``dma_last``, ``dma_slot``
     - North strip, at the DMA pins (x = 200 um)
     - t+9 or later
     - short

Each bank unit holds its own copy of the request in ``request_pending`` and
``request_address``, so its SRAM address comes from a register beside its
pair. A side register holds one select bit for each bank of its side and
loads the row and slot only for a request to that side, which also keeps
synthesis from merging the two sides' registers into one. Each merge stage
takes the word of the bank, pair or side whose valid flag is set. At most one
request is made per cycle, and therefore at most one word reaches a stage in
any cycle.

Flow control
~~~~~~~~~~~~

A request takes a credit in the cycle after it is made and gives it back in
the cycle after its word is transferred on ``dma_*``. The word can first be
transferred in cycle t+9, so a request holds its credit for at least 9
cycles, and 10 credits let the readout make a request in every cycle while
``dma_ready`` stays high. Requests are made only against free credits, and
the skid buffer holds 9 words, so the 10 words that the credits allow fit
into the buffer and the DMA port registers however long ``dma_ready`` stays
low. ``dma_valid`` and the word therefore stay unchanged until the transfer,
as *Taaffeite-AVG interface* requires, and accumulation into other slots goes
on meanwhile.

The skid buffer's write and read pointers are one-hot rings of 9 bits. Each
bit enables or selects its own entry only, so no pointer bit drives more
than one entry's 64 bits. The DMA port registers are loaded from the entry
that ``read_select`` marks whenever the buffer holds a word and ``dma_valid``
is low or ``dma_ready`` is high.

Changes from the first readout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first readout held the request in one register at the centre, which
drove the request registers of all eight banks. It gathered the words of four
banks at a time into one register per side and read an 8-entry skid FIFO
through a 3-bit binary pointer. Sign-off of the routed top (run
top-route-second) found its worst setup path there, -95.6 ps at SS from
``read_pointer[1]`` to ``dma_data[42]``, because the pointer drove about 400
loads along the strip through nine buffers.

A request still reaches its read cycle 3 cycles after it is made. The
free-cycle rule, the readout's priority below the accumulate stream, the
record order and every cycle count of the accumulate loop are therefore
unchanged, and so is the model of the loop, which leaves the skid buffer out.
The word leaves on ``dma_*`` one cycle later than before, at the earliest 9
cycles after its request instead of 8. The credits go from 9 to 10 and the
skid buffer from 8 to 9 entries, so the readout still sustains one word per
cycle.

Results
~~~~~~~

The figures below come from the testbench on the restructured readout
(``signoff run`` with lock, design, bench, coverage and mutants).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result
   * - Bench runs on RTL
     - 12 of 12 pass
   * - Shot stream in the workload run
     - 1000 points per kilocycle
   * - Coverage, lines and branches
     - 99.75% and 99.49%
   * - Mutants caught, all and control
     - 30 of 30, and 19 of 20

The mutant that survives holds ``request_side[1].requested`` at 1, so that
the side's row and slot load in every cycle. A bank reads them only in the
cycle after its select bit is set, which is always a cycle after a request
to that side, so no output changes and no test can catch it. The testbench
measures the readout's rate over every record of 64 words or more that is
read with ``dma_ready`` high and no shot running, and fails under one word a
cycle (``readout_words_per_kcycle``, 1000 in the workload, lengths,
rx_late_stop and nco_sync runs). With 9 credits in place of 10, the longer
pipeline sends 9 words in every 10 cycles, and the testbench then fails with
901.

Shots and slot states
---------------------

``avg_sched`` samples ``pp_trigger`` with ``pp_step`` and ``pp_slot``. An
accepted trigger's shot covers the slot's N consecutive points and starts 4
cycles after the trigger. If ``pp_trigger`` is sampled at edge e, point 0 of
the shot is the point that ``avg_accum`` samples at edge e+4. A trigger
exactly N cycles after the previous accepted one starts on the next point,
with no gap. A trigger is rejected and counted while ``STATUS.STREAM_READY``
is 0, when its shot would overlap the running one, and when its slot is full
or being read. Triggers are rejected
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
and reaches the registers of each lane over that lane's ``cfg_*`` port.

The flops that carry a transfer across (request, address, write data and
write flag) are not reset by ``hresetn``. A request that has already been
passed to the core side therefore keeps its own address and data, and its
write lands whole or not at all. The transfer itself is not answered, because
the bus side has been reset. After ``hresetn`` is released, the AHB side holds
a new transfer in wait states until request and acknowledge are both low, and
then serves it.

The core side drives an alive flag, which is set when the core reset
synchronizer releases, before the core domain leaves reset, and cleared at the
first ``core_clk`` edge that samples ``core_rst_n`` low. The AHB side reads it
through a two-flop synchronizer. While it reads low, the AHB side holds the
request low, answers a transfer to a core register with ERROR, and answers
ERROR to a transfer that was waiting for its acknowledge. The crossing's core
side leaves reset with the synchronizer, in a drain state, and holds the flag
low until the request has fallen. It acknowledges nothing in that state, so a
transfer from before a core reset is never performed after it.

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
synchronously. The core synchronizer's output asserts the resets of the core
domain, the crossing and each lane directly, so they all act at the first
``core_clk`` edge that samples ``core_rst_n`` low. ``hresetn`` is released
synchronously to ``hclk``, as AMBA requires, so the AHB side uses it directly
as a synchronous reset, timed like its other inputs. Every other flop has a
synchronous reset, because the scan flops of the PDK have no asynchronous
reset.

The last stage of a lane's rx reset synchronizer is both the rx reset and the
FIFO's ready flag. The flag therefore falls at once when the core reset
asserts, even with the converter clock stopped, and rises only after an
``rx_fclk`` edge has reset the write pointer. A stopped converter clock makes
the FIFO underflow, which sets the lane's ``UNDERFLOW`` flag and drops
``lane_valid``, and the top loses alignment. Only ``core_rst_n`` clears it. A
lane whose converter clock has not started stays idle, and the top does not
align until it runs.

Clocks and scan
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
muxes sit behind ``avg_clock_mux``. Clock gates (the ICG cell of the PDK,
behind ``avg_clock_gate``) cover register groups with a common enable, mainly
configuration registers and idle bank units, and are held open during
shift.

Scan uses the SDFH flops of the PDK, swapped in and stitched by the flow's own
script. Each lane has one chain, and top chain k runs from ``scan_in[k]``
through lane k to ``scan_out[k]``. A lockup latch is placed wherever a chain
passes from one clock tree to another, at the lane boundary and between a
lane's rx and core sides. The lane's chain starts and ends on ``core_clk``
registers, with its ``rx_fclk`` registers between two lockup latches, so that
the lane's ``scan_out`` leaves on the clock of the top register that takes it.
No chain ends on the first stage of a synchronizer.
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
macros and their hold buffers, at about 40% density: the port registers that
drive the macros, the read register that takes their outputs, the last-write
register and the write queue, which load from and feed the port data. The
placement fences them into the channel's middle half, and the rest of each
bank unit's registers into whole rows of the band under its pair. Rows
under 14 um beside a macro get no taps from the tap script of the PDK, and
the flow's own script places taps there. A strip along the north edge holds
the readout collection and the DMA and pulse programmer pins at the centre,
with ``core_clk`` and ``core_rst_n`` beside them. AHB-Lite is on the east
edge and scan on the west. Lanes route on M1 to M5 with supply pins on M5.
The top routes on M1 to M7 and joins the grids of the lanes and SRAMs from M6
and M7, with its own supply pins on M7.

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
   * - Readout (``avg_readout``, inside ``avg_accum``), synthesized alone
     -
     - 3,616
     - 1,168
   * - Top's own logic
     - 14,000
     - 39,316 (39,703 with the mapping and the change below)
     -

The top's own logic comes out at more than twice its estimate of 14,000
cells. This is a deviation from the estimate, and nothing is cut or padded to
close it. The estimate undercounted the storage of the alignment and the bank
units. The alignment holds 4,745 flops, of which 3,136 are the eight 8-deep
queues (8 x 8 words x 49 bits) and 1,536 the delay stages. The accumulate
units hold 4,513 flops, about 564 for each bank unit against the 478 assumed
in `Die`_. With their logic these two parts alone are about 31,400 cells. The
top's sign-off configuration plans 40,000 cells, its first synthesis
(39,150 cells) rounded up, and nothing was cut or padded to suit it.

The readout's row and the top's total come from the synthesis of the
restructured readout (`Readout`_), with ``make top-synth`` for the top and
the same script with ``avg_readout`` as its top for the readout. The pair
and side stages and the ninth skid buffer entry take the readout from 3,018
to 3,616 cells and from 819 to 1,168 flops, about 9% of the top's own logic.
Synthesized by the same script, the top with the first readout has 39,045
cells, 10,436 flops and 5,640 um2, and with the restructured one 39,316
cells, 10,785 flops and 5,742 um2.

The flow now maps the top's logic in one round of ABC and the readout's in
the three rounds of the lane's script, since three rounds everywhere left
the top's adds and counters as ripples and one round everywhere crowded
the readout's output buffer (run top-route-seventh). That mapping gives
39,795 cells and 5,760 um2 with the same 10,785 flops. The readout's last
index register then came out of the RTL, because its decrement stood behind
the slot selection on the top's worst setup path. The scheduler's shot count
lost its decrement in the same way. With that change the top has
39,703 cells and 10,774 flops (run top-route-eighth). The readout's row
above predates the change, which takes 11 flops from it.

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
the placed lane reads 3,154 / 5,520 = 57.1%.

The first synthesis at five taps gave 24,933 cells and 3,211 um2, more than
the estimate. The flow then sized the lane from the scan-swapped area with
16% growth to routing, which gave 46.08 x 151.2 um, and the routed lane read
53.0% (run lane-route-fifth). Because the growth measured on that run was
smaller than assumed, the outline is now derived from it.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Item
     - Value
     - Source
   * - Cells after scan swap
     - 3,200 um2
     - floorplan stage, run lane-route-fifth
   * - Cells after routing
     - 3,429 um2
     - layout check, run lane-route-fifth
   * - Growth from scan swap to routing
     - 7.2%
     - 3,429 / 3,200
   * - Taps and end caps
     - 1.2% of the cells
     - 40 um2 routed
   * - Routed cells and taps
     - 3,472 um2
     - 3,200 x 1.012 x 1.072
   * - Core at 58%
     - 5,986 um2
     - 3,472 / 0.58
   * - Core height at 43.92 um
     - 136.3 um
     - 5,986 / 43.92
   * - Die height
     - 138.24 um
     - 136.3 um plus 2 x 1.08 um margin, rounded to the nearest 2.16 um

The floorplan computes the same figures from the netlist that it reads, so
the outline follows the scan-swapped area if the lane's logic changes. The
lane is 46.08 x 138.24 um, or 6,370 um2, within its outline goal of
6,470 um2. The routed lane must read 57% to 59%, which the layout check
judges. The hold repair of the tree and routing stages keeps a 20 ps margin
in the lane, 10 ps more than at the top, because flat timing reads hold
inside a partition a few ps worse than the partition alone, and the lane must
keep at least 5 ps for it.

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
both counts (`Cell counts`_), so both areas are likely low. They are
checked at the first placed run of the top.

The first routed top (run top-route-second) had a die of 399.744 x 227.4 um
with 151.2 um lanes, an 18.24 um band and an 11.46 um strip. After its tree,
the band held 4,450 um2 of cells on 6,120 um2 of rows (73%), the strip
2,609 um2 on 3,857 um2 (68%), and the rows in the SRAM channels 368 um2 on
2,496 um2 (15%). Detailed routing did not converge in the band and the strip.

The die is now built up from the lane outline at 58% and from those measured
areas, so that every region holds the top's cells at 55% or less after the
tree, with the top's placement density at 48%.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Row
     - Height (um)
     - Contents
   * - South margin and port buffers
     - 2.16
     - One row of converter port buffers, 1.08 um above the die edge
   * - Lanes
     - 138.24
     - Eight lane partitions at the 49.968 um pitch
   * - Band
     - 23.76
     - 21.6 um of rows between 1.08 um halos, where 4,450 um2 of cells
       would fill 52%
   * - SRAM row
     - 42
     - Pairs with 12 um channels, 8 um of rows in each
   * - North strip
     - 14.04
     - 12.96 um of rows above a 1.08 um halo, where 2,609 um2 would fill
       51%
   * - North margin
     - 1.14
     -
   * - Total
     - 221.34
     - 399.744 x 221.34 um = 88,479 um2, within the outline goal of
       89,000 um2

The SRAM row starts at 164.16 um, a multiple of 2.16 um. The macros' halo is
2 um beside them, where the SRAM pins face the channels, and 1.08 um above and
below, where no macro has pins.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The core tree must reach every flop and macro of both levels within 595 ps of
the ``core_clk`` pin with 100 ps of skew or less, measured flat at SS with
5% OCV. Insertion is the latest late arrival, with the 5% derates. The skew
of two sinks is the late arrival of one less the early arrival of the other,
less the late-to-early difference at their last common pin, which the timer
also removes as the common path's pessimism. The check walks the clock
network from the port through both levels and takes the worst pair. With
about 450 ps of the tree below the split, the derates on the unshared
branches add some 45 ps to the nominal skew, which takes each sink midway
between its early and late arrival and is reported beside it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 40

   * - Part
     - Budget (ps)
     - Measured (ps)
     - Note
   * - Inside a lane
     - 190
     - 123.1
     - The lane's slow view (run release-1.4)
   * - Top sinks, shift mode
     -
     - 491.2 to 511.6
     - Lanes at pin plus 123.1, result registers less 40, balance rounds done
   * - hclk sinks, shift mode
     -
     - 496.7 to 505.4
     - Brought to the core tree's target of 509.5
   * - Skew, top, shift mode
     - 25
     - 20.4
     - Latest to earliest sink, midway arrivals
   * - Skew, total
     - 100
     - 111.8
     - Flat, 5% OCV with the common path's credit removed. Misses the
       budget by 11.8 ps (69.0 ps nominal)
   * - Insertion, latest late
     - 595
     - 445.1
     - Flat, a bank's result register, which the tree aims 40 ps late
   * - Port registers, core_clk
     - 44.4
     - 19.2
     - Sign-off's port skew at SS, against the mean of the top's
       core_clk registers

The shift-mode rows come from the clock stage of run release-1.5, on which
run release-1.6 builds, at SS with propagated clocks on placement
parasitics, before routing. They are the balance routine's
figures after its last round, where ``scan_clk`` reaches every sink of both
trees. The balance counts each bank's result registers 40 ps early, because
the tree aims them that much after the others for the setup of their
saturating add (the reason is given in the top's clock stage).

The total skew and the insertion come from the flat check on the routed
top and lane of run release-1.6, and the port registers' figure from its
sign-off. The worst pair is bank 2's ``result_address[2]`` register
(445.1 ps late), which the tree aims 40 ps late for the setup of the
saturating add, and an entry of ``u_align.lane[7]`` (321.9 ps early). They
share only the root buffer (11.4 ps of credit). The 5% derates on 352.3 ps
of unshared branch on the late side and 240.5 ps on the early side add
42.8 ps to the 69.0 ps of nominal skew, so the skew does not meet 100 ps.
Meeting it needs less useful skew or a shorter unshared tree, and no run has
tried either. Routing moves some leaves far from their
estimate. In run release-1.2 the scheduler's ``slot_count`` registers and the
readout's ``dma_slot`` registers came out up to 65.0 ps after the mean of
the core_clk registers. The functional ECO therefore takes the balance's
delay buffers out above registers that end up more than 20 ps late, where
every register below the buffer is late. In run release-1.2, 14 came out
and the port registers then lay within 16.6 ps of the mean. In run
release-1.6 none was late enough: after routing, the 174 port registers lay
from -9.9 to +19.3 ps of the mean of 370.0 ps. The figures are estimates,
because the SRAM has a typical view only. Once the cells from the clock
ports to the test clock muxes were resized, the sinks' mean arrival in
shift mode fell from 537.3 ps to 436.0 ps (run top-route-third).

A 25 fF SRAM clock pin on a shared leaf would slow that leaf by 12 to 32 ps,
so each pair's leaf is added to the register tree after the tree is built.

As built, the cells from the clock ports to the test clock muxes are first
resized to the largest SLVT cell of their family, because every sink shares
that path and the derates turn its length into skew. The tree builder then
builds the register tree for the top's ungated registers and each clock
gate's own tree, with SLVT buffers. The lanes get a trunk of their own from
the root buffer, with one buffer in the middle of the band above them, one
over each half and one at each lane pin. A lane's registers are clocked the
lane's own insertion after its pin. A leaf whose registers spread over more
than 40 um, or stand far from its driver, is split into clusters about
30 um across, each on a leaf beside its registers, because such leaves saw
up to 131 ps of clock slew at TT.

The clock gates are put in clusters of about ten by place, and each cluster
and each SRAM pair gets a leaf of its own. Every such leaf is driven by a
feed buffer that hangs on a net of the register tree above the leaves, never
on a leaf, chosen so that the leaf's sinks arrive about 10 ps ahead of the
registers' mean. On one tree of their own the gates stood seven buffers
below the root and the gated registers came 166 ps after the others, and a
pair hung on a register leaf would be that leaf's latest sink and leave its
registers early. The hclk tree is built the same way.

The trees are then balanced in shift mode, where ``scan_clk`` reaches both
trees, to one target, the core tree's latest sink before the balance. Every
buffer and gate is delayed by what all the sinks below it lack against the
target, less what the nodes above it already add, by a chain of delay cells
at its input that covers at most three quarters of a large lack in one
round. A lack smaller than one delay cell is carried down to the nodes
below. Registers that share a net with a buffer or gate, or stand ahead of
the latest sink on their net, form a group that first gets a leaf of its
own. Smaller drives in place of delay cells added more than meant, and each
overshoot raised the target for the whole tree, so none are used. The hclk
tree is brought to the same target, so that shift-mode hold between the two
trees needs few buffers. Inside the lane, the 13 capture flops have a leaf
of their own straight on the capture clock mux. The pulse programmer and DMA
engine are balanced to the measured mean insertion, which is given in
*Taaffeite-AVG integration notes*, section Ports and budgets, and the port
registers stay at that mean.

After the balance the scan chains are reordered leaf by leaf, hold is
repaired in shift mode, each lane's ``scan_mode`` pin gets a buffer beside
it before ``scan_mode`` is repaired for slew, and setup and hold are
repaired in the functional mode. The SRAMs' input pins take 30 ps of hold
uncertainty in that repair in place of 8, for their routes on M4, which
took up to 16 ps of hold back from the placement's estimate. A last hold
repair in shift mode covers the port inputs with their sign-off delays.

In shift mode, ``scan_en`` is timed from the mean ``scan_clk`` arrival. The
clock stage repairs its hold against the mean at FF, the earliest of the
three corners, so that the repair holds at every corner.

Port budgets
~~~~~~~~~~~~

The port registers' clock arrives at the same mean insertion as the clock of
the pulse programmer and DMA engine, so each budget is the period less the
external delay, the 25 ps setup uncertainty and, on inputs, about 26 ps of
setup for the SDFH flop at SS. The ECO may clock the DMA port registers
behind ``dma_ready``'s load enable one delay cell later (see `ECO stage`_),
which moves that delay from the budget of those flops' outputs to that of
``dma_ready``. Sign-off holds every port register within 44.4 ps of the
mean.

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

Because the drops of the two levels add, the 3% per rail is shared out as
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
63 mA at 0.63 V. SLVT cells stay at 28% or less of each level. Sign-off
solves the static drop at the typical corner (0.70 V) with the workload's
instance power, so the top's 2% is 14.0 mV there.

Power grid
~~~~~~~~~~

The top's supply stops at M7, which is both its top routing layer and its
top supply layer in the sign-off limits. There are no straps on M8 or M9.
Every M7 strap is a supply pin, and sign-off feeds each net over all of
them. The grid is built at the floorplan after the macros are placed, as
follows.

.. list-table::
   :header-rows: 1
   :widths: 22 42 20 16

   * - Layer
     - Straps
     - Width, gap (um)
     - Pitch (um)
   * - M1, M2
     - Rails on every row
     - 0.018
     - 0.54
   * - M5
     - Eight pairs in each lane column: the quarter, middle and three-quarter
       points of each SRAM, the channel's centre line and the gap between
       pairs
     - 0.12, 0.072
     - 49.968
   * - M5, over each SRAM
     - SRAM grid, joined to the macro's M4 bars
     - 0.12, 0.072
     - 2.4
   * - M6, band, SRAM row and strip
     - Horizontal pairs
     - 0.288, 0.096
     - 5.4
   * - M6, over each lane
     - Lane grid, with one pair on the middle of the lane's M5 pins
     - 0.544, 0.096
     - 5.4
   * - M7
     - Vertical pairs, all of them supply pins (75 on VDD, 76 on VSS)
     - 0.544, 0.224
     - 5.4

Over a lane, the lane grid's M6 replaces the core's. Each crossing with a
lane pin gets 16 V5 cuts. Every M6 to M7 connection, in the core grid and in
the lane grid, uses a V6 cut pitch of 78 nm, because the PDK rule deck needs
45 nm between V6 cuts and pdngen's default array leaves 34 nm. The five
V6 spacing markers of run top-route-second all lie between pairs of the
router's signal vias (VIA67), none in the grid's arrays. The M5
straps over the SRAMs give way to the SRAM grid in the SRAM row, so they
feed the rails of the band and the strip. The channels keep only their
centre strap, 6 um from the SRAM pins on either side.

The solver takes a hardened lane's whole current, 21 mA a net, at the
middle of each of its eight M5 pins per net, which leaves 2.6 mA at one
point of a 0.12 um strap (3.9 ohm/um). On the grid of run
top-route-second, that point lay halfway between two M6 straps 5.4 um
apart, and the lanes read 2.65% on VSS and 2.63% on VDD, of which about
13.5 mV was this M5 path. The lane grid is therefore phased by a query of
the lane's pin shapes, so that the gap between its VSS and VDD straps lies
on that line, and the M7 pitch is halved to shorten the M6 path to the
nearest M7 pin.

The top's own cells read their worst drop in the north strip, on the rails
between M5 straps 14.4 um apart, where clock buffers stand. Adding the
quarter-point straps brings that spacing to 10.2 um at most.

The drop below comes from the grid analysis of run top-grid-analysis. It
ran OpenROAD's analyze_power_grid on the routed database of run
top-route-second, with the workload's instance powers from that run's
sign-off, each lane at its own run's 14.72 mW, each SRAM with 2.5 mW added,
the PDK resistances and the M7 pins as sources. It reproduced sign-off's
figures on the old grid exactly, and then solved the same database with
the grid rebuilt as above. Sign-off's ir check, run alone on that database
with the new grid in place, read 1.03% on both nets (7.21 mV on VSS,
7.23 mV on VDD) and passed. The new figures are estimates until a sign-off
run of a rebuilt top confirms them, since that top has a taller band and
strip and its cells will stand elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Grid and analysis
     - VSS
     - VDD
     - Worst place
   * - Old grid, sign-off (run top-route-second)
     - 2.65%
     - 2.63%
     - Lanes 6 and 3, 18.5 mV
   * - Old grid, grid analysis
     - 2.65%
     - 2.63%
     - Lanes 6 and 3, 18.5 mV
   * - New grid, sign-off's ir check alone
     - 1.03%
     - 1.03%
     - North strip, 7.2 mV
   * - New grid, grid analysis, lanes
     - 0.69%
     - 0.78%
     - Lanes 4 and 5, 4.8 and 5.4 mV
   * - New grid, grid analysis, top's cells
     - 1.03%
     - 1.03%
     - North strip above banks 7 and 6, 7.2 mV
   * - New grid, grid analysis, SRAMs
     - 0.24%
     - 0.26%
     - 1.8 mV

The real lane current enters its pins along their whole height, so the
lumped figure above is pessimistic for the lanes. The lane's own share is
judged by its sign-off (0.37%, run lane-route-fourth). Wider or more
numerous M5 pins in the lane would lower the top's figure further, but the
lane needs no change for the top's 2%.

The straps cost routing as follows. M7 straps take 1.31 um of every
5.4 um, while the signal wiring on M7 in run top-route-second (26,314 um)
filled about 2% of its tracks. The band and the strip give about 5% of
their M5 tracks to straps, against 2.5% before, and the channels are
unchanged. Global routing of the cells of run top-route-second with the
flow's layer adjustments left no overflow on either grid, with 663,758 um of
wire on the old grid and 665,635 um on the new one. Detailed routing on the
new grid has not been run.

Flow
----

Each level is built by make in the stages below, the lane first, because
the top reads the lane's views and GDS. A stage is one tool session that
reads the previous stage's output from build/LEVEL/ and writes its own
beside it, with its log in build/LEVEL/logs/. You run a level up to a stage
with ``make lane-STAGE`` or ``make top-STAGE``.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Stage
     - Output
     - Work
   * - synth
     - 1_synth.v
     - Yosys with read_slang, flat, with macros and the lane as black boxes
   * - floorplan
     - 2_floorplan.odb
     - Scan swap, outline, pins, macros, power grid and taps
   * - place
     - 3_place.odb
     - Placement, chain stitching, port buffers, repair of slew, load and
       setup at SS
   * - cts
     - 4_cts.odb
     - Clock trees and timing repair, from the level's own clock script
   * - route
     - 5_route.odb, 5_route.spef
     - Global routing with repair, detailed routing, antenna check and
       extraction
   * - eco
     - 5_eco.odb
     - Repair of the misses that the extracted routed database still has
   * - final
     - 6_final.odb, .def, .gds, .spef
     - Fill, GDS, extraction and the final report
   * - views (lane only)
     - views/
     - Abstract, Liberty at SS, TT and FF (one session a corner) and the
       register insertion that the top's tree balances against

ECO stage
~~~~~~~~~

The ECO stage runs two passes on the routed database, each in an openroad
session of its own, because OpenSTA cannot replace one mode's port delays by
another's in one session. A trial that read the shift constraints after the
functional ones stopped with a segmentation fault on an input delay whose
reference pin had been dropped.

#. The functional pass reads 5_route.odb with the route stage's extracted
   parasitics at every corner and times it at SS and FF. Setup, slew and
   capacitance are judged with the scan controls held low, as in sign-off's
   functional mode. Hold is judged with them free, so that the shift paths
   inside each clock tree are covered too. It writes 5_eco_func.odb.
#. The shift pass reads 5_eco_func.odb with the shift constraints alone and
   repairs hold in shift mode, where ``scan_clk`` clocks both sides of the
   paths between clock domains, which the functional constraints leave to
   their synchronizers. It writes 5_eco.odb.

The margins are set in the level's own ECO settings. The lane repairs
setup and functional hold to zero slack, and keeps 12 ps of shift-mode
hold, because sign-off read a Gray pointer bit into its synchronizer at
+2.6 ps at FF in shift mode (run lane-route-sixth), and flat timing reads
hold inside a partition 4 to 6 ps worse than the partition alone. The top
repairs shift-mode hold in its clock stage, and here repairs setup to 3 ps
of slack and hold to 1 ps in both modes. It repaired to zero slack up to
run release-1.4, where sign-off then found setup 1.3 ps and hold 0.005 ps
worse than the flow. Its hold margins stay small because a shift-mode
repair costs another detailed route.

The top's functional pass also moves clock sinks before its repairs, in the
trace of its first incremental global route, so that the repairs see the
new arrivals:

#. It takes the balance's delay buffers out above registers that routing
   left more than 20 ps late (see `Clock insertion and skew`_).
#. When the paths from ``dma_ready`` miss setup, it gives the 90 registers
   behind the readout's load enable (``dma_valid``, ``dma_last``,
   ``dma_data``, the FIFO count and read select, the output index) on each
   clock leaf a leaf of their own behind one BUFx4f SLVT delay cell. It
   does so only where the paths leaving those registers have 40 ps of
   setup to spare, ``dma_ready``'s hold at FF has 25 ps, because the shift
   pass repairs hold without guarding setup and would otherwise buffer the
   port itself, and the latest of those registers, 20 ps later, stays
   within 35 ps of the registers' mean at SS, under sign-off's port skew
   limit of 44.4 ps. In run release-1.6 the latest of them stood at
   +19.3 ps, so the step left their clock as routed, and the repairs and
   the Vt swap met ``dma_ready``'s setup instead.

When nothing is under its margins, a pass copies its input database and
parasitics through, which takes two to three minutes on the lane, and says
so in its log. Otherwise it runs one round of the steps below.

#. Record every cell's master and location and every net's pins.
#. Start incremental global routing with the route stage's layer settings.
#. Functional pass: repair slew and capacitance with the scan controls free,
   since repair skips a net under case analysis and the scan enable's tree
   would keep its slew misses, then setup, then hold. Shift pass: repair
   hold.
#. Legalize the new and resized cells with every other cell locked. When
   the repairs changed no cell, copy the input database through instead.
#. Remove the wires of every net whose pins changed or moved, then end
   incremental global routing, which gives those nets new guides.
#. Route in detail. If the router stops with DRT-1231 (a pin without an
   access point), the nets that it names are unrouted too and the route is
   run again. After a second such stop every signal net is unrouted, and the
   guides are kept.
#. Fail if the router leaves any marker, unless the level stops its routing
   after a set number of passes.
#. Write the database, extract it and time it again in the pass's mode.

Note that the router passes over the whole level however small the change,
so a round with a few hold buffers costs about as much as the route stage's
own detailed routing.

Each pass writes its report (5_eco_func.rpt, 5_eco.rpt), which ends with
the slack at SS and FF before and after the round in its mode, the slew and
capacitance counts, the cells added, resized, moved and removed, the nets
changed and the router's markers.

Incremental builds
~~~~~~~~~~~~~~~~~~

Each stage keeps a hash beside its output. It covers the stage's command
line with its environment and the content of every input: the previous
stage's output, the constraints, the macro views and GDS, and the common and
level scripts that the stage sources. A stage runs again only when that hash
changes, whatever the files' dates. The hash of a stage is written only when
the stage succeeds, so a failed stage runs again on the next call.

The final stage writes the GDS with the library and structure dates set to
zero and the SPEF with an empty date. A stage that is built again from the
same inputs therefore gives the same bytes, and the stages that hash its
output stay up to date. This matters most for the top, whose stages hash
the lane's GDS and views.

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
testbench run that covers it, are listed in *Taaffeite-AVG design review*.

RTL freeze
----------

The RTL was frozen at commit a98b841. From then on an RTL change needs a
reason from a report, a review or a failing test, and the commit message
names it. Tests, the model's cases, constraints and the flow may still
change. Four RTL changes have been made since the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The rx reset synchronizer (``avg_reset_sync``) is built from the
       PDK's flop with an asynchronous clear, which clears on the level of
       its clear input
     - The gate-level run rx_late_stop failed from random power-up states,
       because the RTL clear acted only on an edge and left a lane's write
       side unreset when ``rx_fclk`` had not started
   * - The readout gives each bank its own registered copy of the read
       address and select, and collects the words through registered stages
       that follow the floorplan (`Readout`_)
     - Setup report of run top-route-second, where the read pointer drove
       about 400 loads through nine buffers
   * - The readout's and the scheduler's decrements leave their
       slot-selection paths (`Cell counts`_)
     - Setup report of run top-route-seventh, where both stood on the top's
       worst setup paths
   * - The core reset synchronizer's output asserts the core, crossing and
       lane resets directly, beside their registered copies
     - The testbench run core_reset, in which ``dma_valid`` stayed high for
       one edge after the first edge that sampled ``core_rst_n`` low, so one
       more word was transferred in reset
