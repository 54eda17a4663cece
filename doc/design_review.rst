Taaffeite-AVG design review
===========================

The plan was reviewed before design work by working concrete cases through it
step by step: area and pin counts against the floorplan, timing budgets
across the boundaries and corners, the clock and power plans, and the
design's own hazards. Only faults that could be shown with a failing case
were kept. R1 to R10 come from the plan as first written, and their fixes are
in *Taaffeite-AVG plan*. R11 to R15 come from a second review of the revised
plan, which worked through start-up, reset and stopped-clock cases, and
their fixes are specified in *Taaffeite-AVG interface*. R16 to R21 are
counterexamples that the Murphi model of the accumulate loop gave while it
was written, and their fixes are in *Taaffeite-AVG plan*, section Accumulate
loop. R22 comes from the routed top's sign-off and R23 from the restructured
readout that answers it. Their fixes are in *Taaffeite-AVG plan*, section
Readout.

A finding breaks function when a case gives a wrong result or hangs, misses a
target when one of the specification's targets fails, and costs margin when
the target is met with little or none to spare. Testbench runs are named by
their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 34 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - An 8-entry lane FIFO whose read side starts at four entries seen. With
       two-flop pointer crossings both ways, the write side sees 8 or 9 of 8
       at start-up at every phase tried, so samples drop and the error flag
       is always set.
     - Breaks function
     - 16 entries with 4-bit Gray pointers, start at four seen. The fill
       settles at six or seven and the write side sees at most eleven.
     - ``+test=phases`` (eight ``rx_fclk`` phases, one near-coincident with
       ``core_clk``, no flag and no lost sample)
   * - R2
     - Slot 0, N = 16, two shots per record, a trigger every 16 cycles. The
       third trigger overlaps nothing and the slot is not yet being read, so
       its shot adds into or overwrites the finished record.
     - Breaks function
     - Slot states empty, accumulating, full and reading. Shots are counted
       at acceptance, and a slot is full from its last shot's acceptance
       until its readout ends.
     - ``+test=backpressure`` (back-to-back records into one slot with
       ``dma_ready`` low) and the model's readout property
   * - R3
     - ``rx_fclk`` starts after ``core_rst_n`` is released. The rx side's
       synchronous reset has not acted, so the read side sees a power-up
       write pointer of 6 and reads stale words.
     - Breaks function
     - The write side raises a ready flag after its reset, and the read side
       ignores the write pointer until the flag has crossed. A stopped
       converter clock underflows, sets the sticky flag and needs
       ``core_rst_n``.
     - ``+test=rx_late_stop``
   * - R4
     - A two-flop reset synchronizer holds the AHB side in reset for two
       ``hclk`` cycles after ``hresetn`` rises, so a NONSEQ write in the
       first cycle is dropped but answered OKAY. The core side has the same
       tail for ``pp_trigger``.
     - Breaks function
     - The AHB side uses ``hresetn`` directly as a synchronous reset. The
       core side's release tail is stated in cycles (20), and triggers and
       AHB accesses to core registers are refused until it ends.
     - ``+test=core_reset`` and ``+test=ahb_reset`` (each reset alone in
       mid-traffic, then an access in the first cycle after it)
   * - R5
     - N raised from 16 to 32 after two shots leaves points 16 to 31 without
       a first-shot write, so they read out as old data plus two shots.
       Shots per record lowered below the count reached means the slot never
       fills, and N = 1 starves the write queue.
     - Breaks function
     - Length and shots per record are latched at the record's first shot.
       A write to either while the slot is not empty, or a length outside 4
       to 1,024, gets an ERROR response.
     - ``+test=slot_regs``
   * - R6
     - About 478 scan flops a bank unit make about 310 um2 of cells. The
       pair channel is 12 x 42 um, 336 um2 after the 2 um halos, so it is 92%
       full with 278 macro pins landing in it.
     - Misses a target
     - Only the registers that face the macros and their hold buffers stay
       in the channel, at about 40%. The rest of the bank unit moves into the
       band, which grows by about 7 um. The flow's own script places the
       channel taps.
     - Floorplan check of channel density and taps, and the first placed
       run of the top
   * - R7
     - About 470 ps of a 550 ps tree is not shared, so the 5% derates alone
       give 47 ps of skew and 577 ps of insertion. A 25 fF SRAM clock pin on a
       shared leaf adds 12 to 32 ps, for 590 to 611 ps against 595 ps and 84
       to 104 ps of skew.
     - Misses a target
     - Budget in derated terms, 520 ps in all before derating (lane 190,
       top 330). Skew is shared as 45 ps of OCV, 20 in a lane, 25 at the top
       and 10 at the SRAM leaves, and each pair's clock pins get their own
       leaf.
     - Flat insertion and skew script at SS with derates, from the first
       clock-tree run
   * - R8
     - 3,000 um2 of cells in a 46 x 113 um lane is 57.7% before the scan
       swap. Scan adds about 117 um2 and taps 37 um2, so the placed lane
       reads 60.7%, and the tree and repair add 8% to 24% more.
     - Misses a target
     - The outline is set so that the routed lane's cells and taps fill 58%,
       first from the scan-swapped placed area (about 46 x 120 um, die about
       400 x 195 um), then corrected at the first routed run.
     - Utilization check on the placed and the routed lane
   * - R9
     - From the SS LVT Liberty, clock to Q, address compare, priority
       select, a 32-bit prefix adder and saturation take about 815 ps with
       OCV and wire against 838 ps, which leaves 23 ps. In RVT the path
       fails by 186 ps, and SLVT in eight banks threatens the 28% share.
     - Costs margin
     - The compare runs in M and reaches A as a registered one-hot select,
       so A holds only the forward mux, the adders and saturation, still in
       one cycle.
     - Placed timing of the bank path at SS, and the Murphi model, which
       uses the registered select
   * - R10
     - If the pulse programmer and DMA engine were clocked at 595 ps while
       the port registers sit at 550 ps, a ``pp_*`` input would lose 45 ps of
       setup and the ``dma_*`` outputs 45 ps of hold, unseen by a budget
       counted from the block's own mean arrival.
     - Costs margin
     - No change. Those blocks are balanced to this block's measured
       insertion, which the hand-off states. The port registers stay at the
       mean arrival and the constraints count from it.
     - Measured insertion in *Taaffeite-AVG integration notes*, section
       Ports and budgets, and the clocks and constraints checks of sign-off
   * - R11
     - Frames every 100 cycles and an NCO step of 1/64 turn per cycle. The
       phase reaches 100/64 = 1.5625 turns at the next frame, and a reload on
       every frame jumps it back by 0.5625 turn (202.5 degrees). Shots that
       start at different places relative to the frames, or span one, are
       mixed with different phases and cancel in the average.
     - Breaks function
     - The phase runs freely and loads ``NCO_OFFSET`` only on an armed
       frame. ``CONTROL.NCO_SYNC`` arms all eight lanes in one cycle on a
       frame of the aligned stream, and all reload on the next frame, at
       least 64 cycles later.
     - ``+test=nco_sync``
   * - R12
     - A frame arrives while lanes 6 and 7 are still starting. Lanes 0 to 5
       deliver their frame-flagged words and 6 and 7 miss theirs, so the top
       waits forever while six queues fill, or aligns lanes 6 and 7 on the
       next frame, at least 64 points away from the rest.
     - Breaks function
     - Words before a lane's frame-flagged word are dropped. If the eight
       frame-flagged words are not all in within 7 cycles of the first (the
       queues are 8 deep), the top empties all queues, counts ``ALIGN_RETRIES`` and waits for the
       next frame.
     - ``+test=align_retry``
   * - R13
     - A trigger 21 cycles after ``core_rst_n`` is released is accepted,
       because the core domain is out of reset, while the lanes are still
       filling their FIFOs. Its shot accumulates words of no frame, and the
       slot later reads out as a finished record.
     - Breaks function
     - Triggers are rejected and counted until ``STATUS.STREAM_READY`` shows
       the stream aligned.
     - ``+test=align_retry``
   * - R14
     - ``rx_fclk`` of one lane stops, the lane underflows and ``core_rst_n``
       is asserted to recover. The rx side's synchronous reset cannot act
       without its clock, so the ready flag stays high and the write pointer
       keeps its old value. After release the read side trusts the flag and
       reads stale words.
     - Breaks function
     - The ready flag is the last stage of the rx reset synchronizer, which
       the core reset clears asynchronously. It falls without a clock and
       rises only after an ``rx_fclk`` edge has reset the write pointer.
     - ``+test=rx_stop_reset``
   * - R15
     - A write to lane 2's ``NCO_STEP`` (0x480) has raised its request when
       ``hresetn`` asserts. The reset clears the crossing's address and data
       flops while the request stands, so the core side writes 0, or writes
       to the wrong register, and the lane's NCO stops.
     - Breaks function
     - The crossing's request, address, data and write flops are not reset
       by ``hresetn``, so the write lands whole or not at all. A new
       transfer waits until the crossing is idle. The core side leaves its
       own reset in a drain state, and an alive flag makes the AHB side
       answer ERROR while the core domain is in reset.
     - ``+test=ahb_reset``
   * - R16
     - Slot 0, N = 4, one shot, then slot 1, N = 4, two shots back to back,
       with no forward. The second shot's point reads before the first
       shot's waiting write lands, so it adds to the word's old contents
       instead of the first shot's point.
     - Breaks function
     - The bank compares in M against the write at the port and forwards it
       in A. The model shows that this write is the only one that can match.
     - ``+test=lengths`` (N = 4 back to back)
   * - R17
     - The same three N = 4 shots, with a readout rule that omits read
       cycles at u-5. Slot 0's readout read meets a write of slot 1 that
       waited a cycle, and the bank refuses the read, so the record's readout
       never ends.
     - Breaks function
     - The readout may read bank b in cycle u only if none of that bank's
       points has its read cycle at u, u-4 or u-5.
     - ``+test=lengths`` (readout beside N = 4 back to back)
   * - R18
     - A readout rule that omits read cycles at u-4. A readout read meets a
       write that is due in the same cycle, and the bank refuses the read as
       in R17.
     - Breaks function
     - As R17.
     - ``+test=lengths`` (shot boundaries on every N mod 8)
   * - R19
     - Slot 0, N = 4, two shots, and slot 1, N = 10, one shot back to back,
       with slot 0's second shot 2 cycles later, and a readout that starts 5
       cycles after the last read cycle. The readout reads slot 1 while its
       last write is still in the queue.
     - Breaks function
     - A readout starts no earlier than 6 cycles after its record's last
       read cycle. The RTL waits 11.
     - ``+test=backpressure`` (records completing one after another in two
       slots)
   * - R20
     - A record's first shot reads and adds instead of writing. The slot's
       previous record leaks into the new one.
     - Breaks function
     - The first shot makes no read, and A adds its point to zero.
     - ``+test=backpressure`` (back-to-back records into one slot)
   * - R21
     - Two records become full one after the other. The reading state is set
       on the slot that has just become full instead of the one whose readout
       starts, so ``SLOT_STATE`` shows the wrong slot being read.
     - Breaks function
     - The reading state is set on the slot at the head of the readout order
       when its readout starts.
     - ``+test=backpressure`` (records completing one after another in two
       slots)
   * - R22
     - Sign-off of the routed top at SS (run top-route-second). The skid
       FIFO's 3-bit read pointer selects one of eight 64-bit entries spread
       along the readout strip. ``read_pointer[1]`` drives about 400 loads
       through nine buffers, one on a 182 ps wire, and misses setup into
       ``dma_data[42]`` by 95.6 ps. The request register at the centre also
       drives the request registers of all eight banks, up to 175 um away.
     - Misses a target
     - The skid buffer's pointers are one-hot rings, each bit enabling or
       selecting its own entry only. A request passes through a register on
       its side to its bank's own request register, and the word comes back
       through a register above its pair of banks and one on its side. No
       stage has a wire longer than about 100 um, and a request still reaches
       its read cycle 3 cycles after it is made.
     - Setup at SS in the next routed run of the top. The testbench on the
       restructured readout (12 runs) for function.
   * - R23
     - The readout of R22 with the first readout's 9 credits. A request now
       reaches ``dma_*`` 9 cycles after it is made instead of 8 and holds its
       credit for 9 cycles, so a record read with ``dma_ready`` high sends 9
       words in every 10 cycles.
     - Costs margin
     - 10 credits and a 9-entry skid buffer, which holds the 10 words that
       the credits allow while ``dma_ready`` is low.
     - ``+test=backpressure`` (records read against a stall, with the buffer
       full). The testbench measures the rate as ``readout_words_per_kcycle``.
