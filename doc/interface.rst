Taaffeite-AVG interface
=======================

Taaffeite-AVG takes the eight sub-converter streams of a 9 GS/s time-interleaved
converter, mixes them to baseband, decimates them by 8 and averages phase-cycled
shots into records that it streams to the DMA engine. This document gives
everything that can be seen at the ports of ``avg_top`` and ``avg_lane`` and in
the registers, to the cycle where that is fixed. Where two requests can meet on
one resource, the outcome is stated, or the order is stated to be free.

Conventions
-----------

All arithmetic is two's complement. ``>>`` is an arithmetic shift (floor).
``sat32(v)`` limits v to the range -2^31 to 2^31-1. A cycle is a ``core_clk``
cycle unless another clock is named. "Sampled" means taken at a rising edge of
the named clock.

Ports of avg_top
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.125 GHz (888.9 ps)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Asserts asynchronously, released inside
   * - ``rx_fclk``
     - in
     - 8
     -
     - Forwarded converter clocks, one per lane, 888.9 ps, any phase
   * - ``rx_data``
     - in
     - 96
     - ``rx_fclk[k]``
     - Lane k sample at bits 12k+11 to 12k, signed
   * - ``rx_frame``
     - in
     - 8
     - ``rx_fclk[k]``
     - Frame strobe of lane k, marks one sample
   * - ``pp_trigger``
     - in
     - 1
     - ``core_clk``
     - Trigger from the pulse programmer, one per cycle in which it is high
   * - ``pp_step``
     - in
     - 2
     - ``core_clk``
     - Receiver phase of the triggered shot: 0, 90, 180 or 270 degrees
   * - ``pp_slot``
     - in
     - 2
     - ``core_clk``
     - Result slot of the triggered shot
   * - ``dma_data``
     - out
     - 64
     - ``core_clk``
     - Record word ``{Q[31:0], I[31:0]}``
   * - ``dma_valid``
     - out
     - 1
     - ``core_clk``
     - Word valid
   * - ``dma_last``
     - out
     - 1
     - ``core_clk``
     - Last word of a record
   * - ``dma_slot``
     - out
     - 2
     - ``core_clk``
     - Slot of the record being sent
   * - ``dma_ready``
     - in
     - 1
     - ``core_clk``
     - DMA engine accepts the word
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, released synchronously to ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hready``,
       ``hwdata[31:0]``
     - in
     -
     - ``hclk``
     - AHB-Lite subordinate inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite subordinate outputs
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` for every flop
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Shift enable
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - Chain inputs. Chain k passes through lane k
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - Chain outputs

In functional use ``scan_mode`` and ``scan_en`` are held at 0 and ``scan_in``
is ignored. ``scan_out`` is then undefined.

Ports of avg_lane
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``rx_fclk``
     - in
     - 1
     -
     - Forwarded converter clock (south edge)
   * - ``rx_data``
     - in
     - 12
     - ``rx_fclk``
     - Sample (south edge)
   * - ``rx_frame``
     - in
     - 1
     - ``rx_fclk``
     - Frame strobe (south edge)
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, which carries ``scan_clk`` in scan mode
   * - ``rst_n``
     - in
     - 1
     - ``core_clk``
     - Core-domain reset of the lane, active low, synchronous
   * - ``cfg_sel``, ``cfg_write``, ``cfg_addr[3:0]``, ``cfg_wdata[31:0]``
     - in
     -
     - ``core_clk``
     - Register port (below)
   * - ``cfg_rdata[31:0]``
     - out
     -
     - ``core_clk``
     - Register read data, registered
   * - ``lane_i[23:0]``, ``lane_q[23:0]``
     - out
     -
     - ``core_clk``
     - Filtered I and Q word, registered
   * - ``lane_frame``
     - out
     - 1
     - ``core_clk``
     - The word belongs to the frame-flagged sample
   * - ``lane_valid``
     - out
     - 1
     - ``core_clk``
     - The word is valid
   * - ``scan_mode``, ``scan_en``, ``scan_in``
     - in
     - 1
     -
     - Scan controls and chain input
   * - ``scan_out``
     - out
     - 1
     -
     - Chain output

A lane register write takes effect when ``cfg_sel`` and ``cfg_write`` are
sampled high. A read is started when ``cfg_sel`` is sampled high with
``cfg_write`` low, and ``cfg_rdata`` holds the register from the next cycle
until the next read.

Data path
---------

Lane k receives the samples x[8n+k] on ``rx_fclk[k]``. The converter raises
``rx_frame`` on every lane for the same n. Frames must be at least 64 cycles
apart.

Numerically controlled oscillator
  Each lane keeps a 32-bit phase p. For each sample, in order, the phase used
  is ``u = OFFSET`` if the lane is armed and the sample carries the frame flag,
  and ``u = p`` otherwise, and then ``p = u + STEP``. Using ``OFFSET`` disarms
  the lane. After reset p is 0 and the lane is disarmed, so the phase runs
  freely across frames until software asks for a reload (``CONTROL.NCO_SYNC``).

Sine and cosine
  With octant ``o = u[31:29]`` and ``a = u[28:21]``, the table angle is
  ``m = a`` for even o and ``m = 256 - a`` for odd o. ``S = round(32767 sin(m pi/1024))``
  and ``C = round(32767 cos(m pi/1024))`` are read from a 256-entry table that
  holds m = 1 to 256. The angle m = 0 gives S = 0 and C = 32767 from logic.
  By octant, (sin, cos) is (S, C), (C, S), (C, -S), (S, -C), (-S, -C), (-C, -S),
  (-C, S), (-S, C) for o = 0 to 7.

Mixer
  ``I = (x cos + 256) >> 9`` and ``Q = (-(x sin) + 256) >> 9``, 18 bits each.

Filter
  Each lane has ``LANE_TAPS`` (5) signed 16-bit coefficients c_j, used by both
  branches: ``y[n] = sum over j of c_j u[n-j]`` for j = 0 to LANE_TAPS-1, where
  u is the lane's I or Q sequence and samples before the first are 0. The lane
  output is ``(y + 4096) >> 13``, 24 bits. It carries the frame flag of sample
  n.

Alignment and sum
  The top waits until every lane has delivered its frame-flagged word. From
  then on it takes one word from each lane every cycle. Point t of the aligned
  stream (t = 0 at the frame-flagged words) is
  ``P_I[t] = (sum over k of I_k[t - d_k] + 4) >> 3`` and likewise for Q, where
  I_k[t] counts lane k's words from its frame-flagged word and d_k is the lane's
  delay (0 to 3) in ``ALIGN_DELAY``. Words before the frame-flagged word count
  as 0.

Phase cycling
  A shot's points are rotated by its step: (I, Q), (Q, -I), (-I, -Q), (-Q, I)
  for ``pp_step`` = 0, 1, 2, 3.

Accumulation
  Word i of a record in slot s is ``sat32`` of the sum, over the record's shots
  in trigger order, of the rotated point i of each shot. The first shot stores
  its point sign-extended, and each later shot adds with ``sat32`` after each
  addition.

Alignment recovery
  Words that arrive before a lane's frame-flagged word are dropped. If all
  eight frame-flagged words have not arrived within 7 cycles of the first (the
  queues are 8 deep), or a lane that has delivered its frame-flagged word
  delivers an invalid word before the release, the top empties all eight
  queues, counts a retry in ``ALIGN_RETRIES`` and waits for the next frame. A
  lane that is 8 or more cycles late opens a second attempt with its own
  frame-flagged word, so such a frame counts two retries. Once aligned, every
  cycle must bring a valid word from every lane and equal frame flags from all
  eight. Otherwise the top sets ``STATUS.ALIGN_LOST``, leaves the aligned
  state and hunts again.

Shots and slots
---------------

A trigger is sampled at ``pp_trigger`` together with ``pp_step`` and
``pp_slot``. Trigger t's shot covers the N consecutive points of the stream
that start a fixed number of cycles after the trigger, where N is the slot's
length. Inside the design the first point is the one that enters the
accumulate units four cycles after the edge that samples the trigger. Seen
from the converter pins, the delay also holds each lane's latency, so it is
fixed after reset but not known in advance. A trigger that arrives N
cycles after the previous accepted one starts its shot on the point after the
previous shot's last point.

A trigger is accepted only if all of the following hold, and is otherwise
rejected and counted in ``TRIGGER_REJECTED``:

* the core domain is out of reset and ``STATUS.STREAM_READY`` is 1;
* its slot is empty or accumulating;
* it comes at least N cycles after the last accepted trigger, where N is that
  trigger's length, so that the shots do not overlap.

Each slot is in one of four states:

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Entered
   * - empty
     - 0
     - after reset, and when the slot's readout has sent its last word
   * - accumulating
     - 1
     - at the acceptance of the record's first shot, when ``SLOT_SHOTS`` > 1
   * - full
     - 2
     - at the acceptance of the record's last shot
   * - reading
     - 3
     - when the slot's readout starts

The first accepted shot of a record latches the slot's ``SLOT_LENGTH`` and
``SLOT_SHOTS``. Shots are counted at acceptance in ``SLOT_STATE.SHOTS``.

A full slot's readout starts after the last write of its last shot. One
record is read at a time, in the order in which the records became full. The
record's N words go out on ``dma_*`` in point order, ``dma_slot`` gives the
slot throughout, and ``dma_last`` marks word N-1. A word is transferred in each
cycle in which ``dma_valid`` and ``dma_ready`` are both sampled high. Once
``dma_valid`` is high, it and the word stay unchanged until the transfer.
``dma_ready`` may stay low for any time, and accumulation into other slots goes
on meanwhile without loss.

If the stream loses alignment while a shot runs, the shot runs to its end with
zero points in place of the missing ones and ``STATUS.STREAM_LOST`` is set.
You must discard that record.

Conflicts and special cases
---------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Trigger while a shot runs and the new shot would overlap it
     - Rejected and counted. The running shot is unchanged.
   * - Trigger exactly N cycles after the previous accepted one
     - Accepted. Its first point is the next stream point, with no gap.
   * - Trigger to a full or reading slot
     - Rejected and counted. The record is unchanged.
   * - Trigger to a slot at the edge that transfers its last word
     - Accepted. The slot is empty from that edge.
   * - Trigger before ``STREAM_READY``
     - Rejected and counted.
   * - Back-to-back shots into one slot (same-address hazard, N of 4 or more)
     - Each point adds the earlier shot's result, for every N.
   * - Shot boundary on any N mod 8 (two reads of one bank in a row, or a read
       in the cycle of a due write)
     - No point is lost or delayed. The stream is never stalled.
   * - Readout against accumulation in another slot
     - Accumulation always wins the memory. Readout uses the free cycles and
       does not change any result.
   * - ``SLOT_LENGTH`` or ``SLOT_SHOTS`` written while the slot is not empty
     - ERROR response. The register and the record are unchanged.
   * - ``SLOT_LENGTH`` written outside 4 to 1024, ``SLOT_SHOTS`` written as 0
     - ERROR response, register unchanged.
   * - Slot register write and an accepted trigger to that slot in one cycle
     - The trigger latches the old value. The write lands and applies from the
       next record.
   * - AHB access to a core register while the core domain is in reset
     - ERROR response. Writes are dropped.
   * - AHB transfer in flight when ``core_rst_n`` asserts
     - ERROR response if the core domain had not acknowledged it yet, and
       OKAY if it had. All core registers then hold their reset values.
   * - ``hresetn`` asserted during a transfer
     - The transfer is not answered. A write is dropped if ``hresetn`` is
       first sampled low at or before the edge that passes it to the core
       domain, and lands whole, with its own address and data, if it is first
       sampled low at a later edge. That edge ends the write's first
       data-phase cycle, or its second or third when the write waits for the
       handshake of the transfer before it. No other value is ever written. A transfer started after
       ``hresetn`` is released is held in wait states until the crossing is
       idle and is then served.
   * - Lane FIFO start
     - The read side waits until the write side's ready flag has crossed and
       it sees four entries, then reads one word every cycle.
   * - Lane FIFO underflow (converter clock stopped)
     - Sets ``STATUS.UNDERFLOW`` of the lane, drops ``lane_valid``, and the
       top loses alignment. Only ``core_rst_n`` clears it. Until then the
       lane delivers no word, even if its clock restarts.
   * - Lane FIFO overflow
     - Sets ``STATUS.OVERFLOW`` of the lane. The word is dropped.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Release
   * - ``core_rst_n``
     - The core domain, the lanes' core side and, through a synchronizer in
       each lane, the lanes' rx side. All slots empty, counters 0, lanes
       disarmed and ``dma_valid`` 0 from the first edge that samples
       ``core_rst_n`` low.
     - The core domain leaves reset 20 cycles after the first edge that
       samples ``core_rst_n`` high (two synchronizer stages and a tail of 18
       cycles). Until then ``dma_valid`` stays 0 and triggers are ignored and
       not counted. A trigger sampled at the release edge or later is
       counted. An AHB transfer whose request reaches the core domain before
       it has left reset gets ERROR. Counted from the first edge that samples
       ``core_rst_n`` high, a transfer that starts within 9 cycles gets ERROR
       and one that starts 20 cycles or more after is served.
   * - ``hresetn``
     - The AHB side only. Core registers keep their values. ``hrdata`` is 0
       from reset until the data phase of the first read.
     - The first transfer after release is served.

The rx side of a lane leaves reset two ``rx_fclk`` edges after its core side
does. The FIFO's ready flag is the last stage of that synchronizer, so it falls
without a clock when the core reset asserts and rises only after the write
pointer has been reset. A lane whose converter clock has not started stays
idle, and the top does not align until it runs.

AHB-Lite
--------

Only 32-bit transfers (``hsize`` = 2) to word-aligned addresses are served.
``hburst``, ``hprot`` and ``hmastlock`` are ignored. IDLE and BUSY transfers
get an OKAY response with no wait state. A transfer of another size, or to an
unaligned address, gets an ERROR response at once. Every other NONSEQ or SEQ
transfer is held in 5 to 7 wait states (6 to 8 for a lane register) while it
waits for the core domain, or up to 10 (11 for a lane register) when a
handshake left over from before ``hresetn`` must end first. An unmapped
address or a write to a read-only register, a lane's ``STATUS`` included, gets
its ERROR after the wait of a top register. An ERROR response takes the usual
two cycles.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x41564731
     - Design identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``NCO_SYNC``: write 1 to reload every lane's NCO on one frame.
       Reads 1 until the lanes are armed. Writing 0 has no effect.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``STREAM_READY``, bit 1 ``ALIGN_LOST`` (sticky), bit 2
       ``STREAM_LOST`` (sticky), bits 23:16 slot states (slot s at bits
       2s+17:2s+16). Only ``core_rst_n`` clears ``ALIGN_LOST`` and
       ``STREAM_LOST``. A record is good if ``STREAM_LOST`` still reads 0
       once its slot is reading.
   * - 0x00C
     - ``ALIGN_DELAY``
     - RW
     - 0
     - lane k's delay d_k at bits 2k+1:2k
   * - 0x010
     - ``TRIGGER_ACCEPTED``
     - RO
     - 0
     - Accepted triggers, wraps at 2^32
   * - 0x014
     - ``TRIGGER_REJECTED``
     - RO
     - 0
     - Rejected triggers, wraps at 2^32
   * - 0x018
     - ``ALIGN_RETRIES``
     - RO
     - 0
     - Alignment attempts abandoned, wraps at 2^32. A loss of alignment is
       not counted.
   * - 0x040 + 16s
     - ``SLOT_LENGTH[s]``
     - RW
     - 16
     - 4 to 1024 points. A write of any other 32-bit value gets ERROR
   * - 0x044 + 16s
     - ``SLOT_SHOTS[s]``
     - RW
     - 1
     - 1 to 65535 shots per record. A write of any other 32-bit value gets
       ERROR
   * - 0x048 + 16s
     - ``SLOT_STATE[s]``
     - RO
     - 0
     - bits 1:0 state, bits 31:16 shots accepted in the record (0 while the
       slot is empty)
   * - 0x400 + 64k + 4r
     - lane k register r
     - per lane
     -
     - see below

Every other address gets an ERROR response, and so does a write to a
read-only register. Bits that no field names read 0, and writes to them are
ignored.

``NCO_SYNC`` waits for the next frame that the aligned stream delivers and
then arms all eight lanes in one cycle. Each lane reloads on the frame after
that, and since frames are at least 64 cycles apart, all eight reload on the
same frame.

Lane registers
--------------

.. list-table::
   :header-rows: 1

   * - r
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ``NCO_STEP``
     - RW
     - 0
     - Phase step per lane sample (eight times the per-sample step)
   * - 1
     - ``NCO_OFFSET``
     - RW
     - 0
     - Phase loaded at the armed frame
   * - 2
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``ARM``: write 1 to arm the reload, reads 1 while armed.
       Writing 0 has no effect.
   * - 3
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``UNDERFLOW`` (sticky), bit 1 ``OVERFLOW`` (sticky), bit 2
       ``RUNNING``: the FIFO has started and delivers a word every cycle (0
       before it starts and after an underflow)
   * - 4 to 8 (4 to 3+LANE_TAPS)
     - ``COEF[j]``
     - RW
     - 0
     - bits 15:0, signed coefficient c_j

A write applies from one lane sample on, which may be any sample within the
AHB transfer. At the top, an address of lane register r beyond the last
coefficient gets an ERROR response.
