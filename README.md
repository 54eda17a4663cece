# Taaffeite-AVG

Taaffeite-AVG is the phase-cycled echo averager of a pulsed EPR spectrometer's
digitizer ASIC. It takes the eight sub-converter streams of a 9 GS/s
time-interleaved converter, mixes them to baseband with a one-octant NCO,
decimates them by 8 in a polyphase filter and accumulates phase-cycled shots
into four result slots held in sixteen 256 x 64 SRAMs, which stream out to a
DMA engine. It is built in ASAP7 at a 1.125 GHz core clock as eight copies of
a hardened lane partition (`avg_lane`) under a top level (`avg_top`).

![Routed top level of release 1.2](runs/release-1.2/avg_top_final.png)

**Status: release 1.2 (tag `release-1.2`) is the signed-off release.**
Both of its levels gave SIGNOFF PASS, also under the release bars, and all
8 of the project's checks passed (run release-1.2). Main holds the changes
made since, listed under "After release 1.2": among them `dma_valid` now
falls at the first edge that samples `core_rst_n` low, the top's lane
reset exception leaves the `core_clk` checks at the lanes' `rst_n` timed,
and the clock check judges skew at 5% OCV. Their latest build, run
release-1.5, has a lane with SIGNOFF PASS (run release-1.4's, also under
`--release`) and a top whose sign-off fails one check, clocks, on the
`dma_data` registers that the ECO's new clock step made late (port skew
48.9 ps against 44.4 ps, clock slew 66.6 ps against 60 ps). The step is
mended in commit 64db3ae, which has not been built.

## Targets and results

The table is that of release 1.2. Every figure comes from run release-1.2,
the release run of release 1.2, unless the last column names another run.
Run release-1.3's figures are under "After release 1.2".

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | 1000 points per kilocycle | 1000 points and 1000 readout words per kilocycle | release-1.2 (bench, workload run) |
| Bench runs | 12 pass | 12 pass on RTL; the gate-level runs pass on the synthesized and final netlists at both levels, from four power-up states each | release-1.2 |
| Coverage, lines and branches | 90%, 90% | 99.75%, 99.49% | release-1.2 |
| Mutants caught, top (all, control) | 26 of 30, 14 of 20 | 30 of 30 (and 1 equivalent), 19 of 20 | release-1.2 |
| Mutants caught, lane's own draw | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | release-1.2 |
| Accumulate loop model | no error | no error, 4,680,312 states | `make model`, not run again in the release run |
| Lane cells, LANE_TAPS = 5 | about 24,000 | 24,691 synthesized, 25,188 routed | release-1.2 |
| Top's own cells | 40,000 | 39,703 synthesized, 44,432 after the clock trees, 45,062 routed with the ECO | release-1.2 |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, also under the release bars (`--release`): setup +1.5 ps at SS, hold +11.8 ps at FF, 14.73 mW | release-1.2 |
| Top setup, sign-off | no negative slack | +7.8 ps at SS (`u_align.window[1]`), +135.7 ps at TT, +174.7 ps at FF; output setup +0.5 ps at SS (`dma_data[32]`) | release-1.2 |
| Top hold, sign-off | no negative slack | +16.7 ps at SS, +3.5 ps at FF (both modes) | release-1.2 |
| Top slew, sign-off | Liberty's limits | 0 pins over, worst 0.306 ns at SS against 0.32 ns | release-1.2 |
| Top router markers | 0 | 0 in the route stage (2,610 s on 14 threads) and 0 in the ECO's incremental route (680 s) | release-1.2 |
| Top setup on the global routes, before detailed routing | within 80 ps of met | -47.2 ps after repair, hold -1.4 ps; no overflow | release-1.2 |
| Lane capture flops to rx registers' mean | 44.4 ps | 35.2 ps at SS | release-1.2 |
| Lane DRC, LVS, power, IR drop | pass | pass; 14.73 mW; drop 0.32% on VSS, 0.26% on VDD | release-1.2 |
| Lane core_clk insertion | 190 ps | 125.2 ps mean at SS (the views' register mean) | release-1.2 |
| Lane utilization | 58% routed (57 to 59%) | 58.3% (3,484.5 of 5,974.2 um2, sign-off's areas); die 6,370.1 um2 against its 6,470 um2 goal | release-1.2 |
| Lane hold inside the lane, for flat timing | 5 ps | +11.8 ps at FF, the worst of both modes | release-1.2 |
| Top regions' density after the tree | 55% | 24 of 24 regions at or under 55% | `make checks-density` |
| Top die | 89,000 um2 | 88,479 um2 (399.744 x 221.34 um) | release-1.2 |
| Top DRC, LVS | pass | DRC passes with 0 markers judged; LVS passes | release-1.2 |
| Top clocks, sign-off | 60 ps clock slew; port skew 44.4 ps core_clk, 125 ps hclk | clock slew at most 44.0 ps at TT; port skew 16.6 ps core_clk, 8.2 ps hclk at SS | release-1.2 |
| Top channels | 12 um at most | 12.00 um routed | `make checks-layout` |
| SLVT share | 28% at most | lane 1.2% of 25,188 cells, top 5.2% of 45,038 | `make checks-slvt` |
| Scan shift, every chain | shifts intact | 9 of 9 chains shift intact (8 top chains of 3,185 or 3,186 flops, the lane's of 1,839), routed netlists | `make checks-scan` |
| Four-state reset run | no unknown control output | 14 of 14 | `make checks-reset` |
| Lane capture spread | 40 ps | at most 1.8 ps at SS and 1.2 ps at FF, every lane instance, flat; capture setup at least 54.1 ps and hold 312.0 ps | `make checks-lane-table` |
| core_clk insertion, skew, flat | 595 ps, 100 ps at 5% OCV | insertion at most 452.2 ps over 23,528 sinks; nominal skew 73.7 ps, midway arrivals, and skew at 5% OCV not measured. Run release-1.5: 116.2 ps at 5% OCV (nominal 73.3 ps, insertion at most 449.5 ps), which misses 100 ps (listed in signoff/pending) | `make checks-clock` |
| Flat timing across both levels | no negative slack | 16 of 16: functional setup +1.5 ps at SS, hold +16.7 ps at SS and +3.5 ps at FF in both modes | `make checks-flat-timing` |
| Static IR drop | 1% lane, 2% top | lane 0.32% on VSS, 0.26% on VDD; top 0.96% on VSS, 1.09% on VDD, lanes included | sign-off's ir check |
| Power in the workload | none | 234.0 mW at TT, of which the lanes 117.8 mW and 40 mW assumed for the SRAMs | release-1.2 |
| Sign-off at both levels | SIGNOFF PASS | SIGNOFF PASS at both levels, also under the release bars (`--release`) | release-1.2 |

The run names refer to [runs/runs.rst](runs/runs.rst). The SRAM has a
typical view only, so every figure that times it is an estimate with a 10%
derate.

## Release 1.2

Release 1.2 is the commit tagged `release-1.2`, which holds this section
and the record of run release-1.2. It holds the RTL and constraints of
release 1.0 and the flow of release 1.1 with these changes:

- The functional ECO pass takes out the clock tree's balance buffers above
  any top register that the routed clock leaves more than 20 ps late of the
  core_clk registers' mean, not only above port registers. Every register
  below such a buffer must be late, the banks' result registers count
  40 ps early because the tree aims them late on purpose, and no register
  may come out more than 20 ps early. Setup and hold are then repaired on
  the new arrivals. In run release-1.2 it took out 14 buffers, and the
  scheduler's `slot_count` registers came back within the port skew limit.
- The pass runs even when the routed top has nothing to repair, so that
  the clock step always acts.
- The stage hashes leave out whole-line comments and blank lines of the
  Tcl and SDC inputs, so that an edit to comments alone rebuilds nothing.
  The comments of the flow and check scripts were rewritten after the
  build started, and `make lane-views top-final` then found every stage up
  to date.
- The project's clock check judged core_clk skew on each sink's arrival
  midway between early and late, which is the skew without OCV. Up to
  release 1.1 it judged the latest late against the earliest early arrival,
  which puts opposite derates on the shared trunk of both sinks and read
  129.5 ps in run top-route-eleventh. Since commit ee99292 it judges the
  skew at 5% OCV (see "After release 1.2").

The build ran in a clean clone with an empty build folder: `make -j2
lane-views top-synth`, then `make THREADS=8 top-final`. The sign-off runs
and the checks used the commands that `make signoff` runs, started by hand
so that they could run side by side, and `signoff run --release` ran on
each level with its own output folder. `make handoff`, `make
handoff-check` and `make handoff-check-fail` ran on the result
(runs/release-1.2.rst). Release 1.1 (tag `release-1.1`) is the same design
built in release 1.0's folder, and release 1.0 (tag `release-1.0`) failed
the top's setup by 26.4 ps.

## After release 1.2

Commit 71efec3 makes three changes, each at the cause of an open item of
release 1.2:

- The lane's scan chain starts and ends on `core_clk` registers, with its
  `rx_fclk` registers between two lockup latches. The lane's view then
  times `scan_out` from `core_clk`, so the link from each lane's chain end
  to the next top register has a launch in shift mode too.
- The top's functional constraints lose their clock-level exceptions
  between `rx_fclk*` and `core_clk`: the chain outputs need none, and the
  lane reset exception ends at the lanes' `rst_n` pins (commit 0101ae8;
  71efec3 ran it through them, which matched no path). In flat
  timing the clock-level form also covered the crossings inside the lanes,
  which made the flat_exceptions case of `make checks-fail` pass where it
  must fail.
- The ECO and final stages read the SDC after the routed parasitics, so
  that the port budgets take the reference register that sign-off takes.
  Read before them, the flow read `dma_data[32]`'s output setup 7.3 ps
  better than sign-off.

Run release-1.3 builds both levels with them from an empty build folder
(runs/release-1.3.rst). The machine of this run is about twice as slow as
that of run release-1.2 on every stage.

Three more changes followed, each at the cause of a fault found in release
1.3's design:

- The core reset synchronizer's output asserts the core domain's reset, the
  AHB link's reset and each lane's reset directly, beside their registered
  copies (commit ec8f735), so `dma_valid` is 0 from the first edge that
  samples `core_rst_n` low. Before, one more word could be transferred at
  the next edge. The testbench's core_reset run checks this, and failed on
  the old RTL with 8 errors.
- The top's lane reset exception runs from the lanes' reset flops and the
  core reset synchronizer to `rx_fclk*`, so the `core_clk` setup and hold
  checks that the lane views put at the lanes' `rst_n` pins stay timed.
- The project's clock check judges `core_clk` skew at 5% OCV, with only the
  shared path's credit removed (commit ee99292). Up to now it judged the
  nominal skew, each sink midway between its early and late arrival, where
  the derates cancel.

Run release-1.4 builds both levels with all of these from an empty build
folder (runs/release-1.4.rst).

| Figure | Measured | Where |
|---|---|---|
| Lane sign-off | SIGNOFF PASS, 28 passed, under `--release` too; setup +6.3 ps at SS, hold +12.6 ps at FF, 14.72 mW, utilization 58.9%, drop 0.30% | release-1.3 |
| Lane chain | 1,839 flops, 2 lockup latches, ends on `lane_i[7]_reg` (`core_clk`); the view's only `rx_fclk` pins are `rx_data`, `rx_frame` and `rst_n` | release-1.3 |
| Flat hold on the routed top before its ECO | +2.5 ps at SS with the lane's exceptions, -245.4 ps without them (lane 4's FIFO write pointer synchronizer) | release-1.3, flat check run by hand on the route stage's data |
| Top, routed | setup -44.4 ps at SS (the register file's read multiplexer), hold +1.1 ps at FF, 0 router markers after 6,235 s | release-1.3, flow |
| Top after the ECO | 8 clock balance buffers out, 73 cells swapped; 45,065 cells, SLVT 5.3%; setup +6.0 ps at SS, hold +1.1 ps at FF | release-1.3, flow |
| Top timing, sign-off | setup +6.0 ps at SS (`u_align.lane[4].stage[0][43]`), output setup +39.3 ps at SS (`dma_slot[1]`; the flow read 38.5 ps), hold +2.5 ps at SS and +1.1 ps at FF | release-1.3 |
| Top clocks, sign-off | port skew 22.4 ps core_clk and 8.3 ps hclk at SS, 43.4 ps scan_clk; clock slew 44.0 ps at TT | release-1.3 |
| Top sign-off, whole | SIGNOFF FAIL: exceptions (the lane reset exception at lines 109 and 110 matched no path) and record (the top's rows of runs/signoff.csv are still release 1.2's); 28 passed, DRC and LVS among them | release-1.3 |
| Check failures (`make checks-fail`) | 20 of 20 on the final data: the flat_exceptions case fails as it must (hold -253.3 ps at SS without the lane's exceptions); the pending list was then empty | release-1.3 |
| Flat timing, clock, lane table | flat 16 of 16 (setup +6.0 ps at SS, hold +2.5 ps at SS and +1.1 ps at FF); core_clk insertion at most 458.9 ps, skew 71.6 ps; lane table 36 of 36 (capture setup at least 53.5 ps, hold at least 312.4 ps, spread at most 1.9 ps); the scan, reset, SLVT, layout and density checks had not finished when this was written | release-1.3, `make checks` (flat timing run again after the SDC edit) |
| Top sign-off with commit 0101ae8's SDC | exceptions, sdc, constrained, slack, crossings and clocks pass (SIGNOFF PARTIAL, 6 checks run) | release-1.3 |
| Lane, rebuilt | every stage as in run release-1.3; SIGNOFF PASS, 28 passed, record included, and again under `--release` | release-1.4 |
| Top, routed | setup -53.6 ps at SS (TNS -1,613 ps), from `u_accum.u_readout.fifo_count[1]_reg` through the readout's load enable; 0 router markers after 6,435 s | release-1.4, flow |
| Top after the ECO | no clock buffer out, 12 cells added, 17 resized, 91 swapped; setup -11.4 ps at SS (`dma_ready` to `dma_data[39]`), hold 0.0 ps at FF, 45,258 cells, SLVT 5.7% | release-1.4, flow |
| Top sign-off | crossings fails: chain 4 ends on `u_ahb.u_sync.meta[0]_reg`, a synchronizer's first stage, which the scan reorder put last (mended in commit 1f6c24e, not yet built); slack fails: setup -12.7 ps at SS on 5 endpoints (`dma_ready` to the readout), hold -0.004 ps at FF on one; SIGNOFF FAIL with 27 checks passed, exceptions, clocks, DRC and LVS among them | release-1.4 |
| core_clk skew at 5% OCV, flat | 117.2 ps, against 100 ps: misses (nominal 75.7 ps; insertion at most 451.5 ps) | release-1.4, `make checks-clock` |

Run release-1.5 rebuilds the top from its clock stage in run
release-1.4's build folder (runs/release-1.5.rst), with these changes:

- The top's scan reorder keeps a synchronizer's first stage off the end of
  a chain (commit 1f6c24e).
- The top's ECO repairs setup to 3 ps of slack and hold to 1 ps in both
  modes, and when the paths from `dma_ready` miss setup after routing, it
  moves the 90 registers behind the readout's load enable onto leaves of
  their own behind one delay cell (commit d8a2a7e; commit 97a4e80 lets its
  clock walk pass over the tree builder's dummy loads).

| Figure | Measured | Where |
|---|---|---|
| Top, routed | setup -15.7 ps at SS (the alignment), hold 0.0 ps at FF, 0 router markers after 5,339 s | release-1.5, flow |
| Top after the ECO | `dma_ready` clock step on 9 leaves (setup -5.0 to +5.8 ps before the repairs), 17 cells added and 7 resized, 39 swapped, 5 shift-mode hold buffers; setup +5.5 ps at SS, hold +1.3 ps at FF, 45,280 cells, SLVT 5.6% | release-1.5, flow |
| Top sign-off | crossings and slack pass; clocks fails: port skew 48.9 ps at SS on `dma_data[25]` (40 of 174 port registers over 44.4 ps) and clock slew 66.6 ps at TT (19 pins), both at the registers behind the ECO's delay cells; SIGNOFF FAIL with 28 checks passed, DRC (4,361 s), LVS, exceptions and mutants (30 of 30, 19 of 20 control) among them; setup +5.5 ps at SS, hold +2.2 ps at FF (+1.6 ps in shift mode), 234.2 mW, drop 1.08% | release-1.5 |
| core_clk skew at 5% OCV, flat | 116.2 ps against 100 ps: misses (nominal 73.3 ps; insertion at most 449.5 ps) | release-1.5, `make checks-clock` |
| Flat timing | 15 of 16: setup -5.1 ps at SS from `dma_ready` to the scheduler's `slot_state[7]`, which sign-off passes (see the open items); hold +15.7 ps at SS and +2.2 ps at FF in both modes | release-1.5, `make checks-flat-timing` |
| Project checks | lane table 36 of 36 (spread at most 1.9 ps); reset 14 of 14; SLVT 5.6% of the top's cells; layout passes (channels at most 12.00 um, lane 58.9%); density fails on one of 24 regions, an SRAM gap at 58.0% against 55%; scan traced all 25,486 flops, and its shift simulation of the top had reached cycle 2,500 of 3,250 when this was written; `make checks-fail` not run | release-1.5, `make checks` |
| Hand-off | `make handoff`, `handoff-check` and `handoff-check-fail` pass on both levels' final databases | release-1.5 |

## Open items

- **Run release-1.5's top is not signed off.** Its sign-off failed the
  clocks check: the ECO's `dma_ready` clock step put the `dma_data`
  registers 48.9 ps after the core_clk registers' mean at SS, against
  44.4 ps, and its BUFx2 delay cells left 66.6 ps of clock slew at their
  pins at TT, against 60 ps. Commit 64db3ae uses a BUFx4f cell and leaves
  the registers as routed unless the latest, 20 ps later, stays within
  35 ps of the mean; on run release-1.5's routed top it leaves them. The
  top's ECO must run again with it (about 70 minutes on this machine),
  then the final stage, sign-off with `--record` and `--release`, and the
  checks. The top's rows of runs/signoff.csv are still release 1.2's.
- **core_clk skew at 5% OCV misses its limit**: 116.2 ps against 100 ps in
  run release-1.5 (117.2 ps in run release-1.4; listed in signoff/pending).
  The worst pair shares only the root buffer: a late register (a bank's
  result register, aimed 40 ps late for the saturating add, in run
  release-1.4; a `dma_data` register behind the ECO's delay cell in run
  release-1.5) against an alignment entry. Meeting 100 ps needs less useful
  skew or a shorter unshared tree, and no run has tried either.
- The flat timing check counts the port budgets from the register nearest
  the mean of every `core_clk` register, the lanes' included, while
  sign-off and the integration notes count them from the mean of the top's
  own registers. In run release-1.5 the two reference registers are
  clocked at 407.4 ps and 396.8 ps at SS, so the flat check reads the
  paths from `dma_ready` 10.6 ps later and fails one by 5.1 ps that
  sign-off passes. The flat check has not been changed.
- **The top's density check fails** on run release-1.5's clock stage: the
  sixth gap of the second macro row, between two SRAMs, holds its cells at
  58.0% against 55% (23 of 24 regions pass; 24 of 24 in run release-1.2).
  The cause has not been traced. `make checks-fail` did not run on this
  run's data.
- The hand-off views in build/handoff are written from run release-1.5,
  whose top is not signed off; the integration notes' figures are release
  1.2's, except the skew.
- The flow's output budgets now follow sign-off's within 0.9 ps: in run
  release-1.3 the flow's final database read `dma_slot[1]` at 38.5 ps and
  sign-off at 39.3 ps (run release-1.2: 7.8 ps or more against 0.5 ps).
  The two still choose different reference registers, since the flow
  chooses on its own extraction.
- The top's global and detailed routes do not repeat from run to run. From
  the same tree database, the hold repair on the global routes left
  -47.2 ps of setup in run release-1.2, -35.3 ps in run top-route-eleventh
  and about -6 ps in run top-route-ninth. A rebuild of the top can differ
  from the release after global routing, and its ECO can then end
  differently.
- The ECO's clock steps read the routed clock only once. The balance step
  cannot mend a register whose leaf is shared with registers that are not
  late, and only the `dma_ready` step raises registers, by one delay cell.
- The ECO stage's full route, for an incremental route that leaves
  markers, has not yet run on any database.
- The top's balanced tree spread its sinks over 25.8 ps in shift mode
  before routing in run release-1.2, 0.8 ps over the plan's budget of
  25 ps; in run release-1.5 the balance's last round spread them over
  20.4 ps (491.2 to 511.6 ps), which meets it.
- The `make signoff` target itself has not been run. In release 1.2 and
  runs release-1.3 to release-1.5 its stages and its sign-off and check
  commands were run one by one.

## Using it

The repository builds from its own checkout with the tools below.

| Command | What it does |
|---|---|
| `make test` | the CI run: lock, design, bench, coverage and mutants; the lane through global placement; early sign-off of both levels; the placed-design checks |
| `make model` | the Murphi model of the accumulate loop, outside CI (under five minutes) |
| `make lane-place`, `make top-place` | a level through placement, a database per stage under build/LEVEL/ |
| `make lane-cts`, `make lane-views` | the lane's clock tree and its abstract and timing views for the top |
| `make lane-route`, `make lane-eco`, `make lane-final` | the lane's routing, the ECO on the routed lane (flow/avg_lane/eco.tcl), fill and GDS |
| `make top-cts`, `make top-route`, `make top-eco`, `make top-final` | the top's clock trees, routing, ECO, fill and GDS, against the lane's views (`TOP_LANE_VIEWS=` leaves the lane as it stands) |
| `make signoff` | both levels to GDS, `signoff run` on the lane and then the top, and `make checks`, outside CI (hours) |
| `make placed-check-top` | the placed checks on the top |
| `make checks` | the project's own checks of what sign-off does not measure (`CHECKS_STAGE=place` for placed data) |
| `make checks-density` | the density of each region of the top's standard cells against 55%, on the clock stage's database (`CHECKS_DENSITY_DB=` for another) |
| `make handoff` | the hand-off views of both levels from their final databases, with a manifest, in build/handoff/ (see the integration notes) |
| `make handoff-check` | the top's Liberty model read back and its port arcs compared with the top's own timing at SS and FF (`handoff-check-fail` shows it failing on a model written with a driving cell on the clocks) |
| `make handoff-lane-table` | the lane table of the integration notes, from the last `make checks` |

`make test` is the test command. It ends with a line that counts the steps
that passed and failed.

## Tools

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off: bench, coverage, mutants, equivalence, crossings, timing, layout, DRC and LVS |
| OpenROAD, Yosys (with read_slang) | the flow in flow/ |
| ORFS asap7 platform in `$FLOW_HOME` | the kit's LEF, Liberty, GDS and fakeram views, read in place |
| Verilator, Icarus Verilog | benches and the project's own simulations |
| KLayout | layout pictures and GDS |
| rumur | `make model` (Debian package) |
| jq, tclsh, python3 | used by the flow's scripts (Debian packages) |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/cases/ | the self-checking testbench and the cases that the model writes |
| model/ | the bit-exact reference model, the octant table generator and the Murphi model |
| constraints/ | SDC for each level and mode |
| flow/ | the flow library (flow/common) and each level's setup, floorplan and placement scripts |
| scripts/ | scan swap and stitch, layout pictures |
| checks/ | the project's own checks of what sign-off does not measure |
| signoff/ | sign-off configurations and the locked limits |
| doc/ | the plan, the interface specification, the design review and the integration notes |
| runs/ | the table of runs and a record of each run that decided something |
