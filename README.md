# Taaffeite-AVG

Taaffeite-AVG is the phase-cycled echo averager of a pulsed EPR spectrometer's
digitizer ASIC. It takes the eight sub-converter streams of a 9 GS/s
time-interleaved converter, mixes them to baseband with a one-octant NCO,
decimates them by 8 in a polyphase filter and accumulates phase-cycled shots
into four result slots held in sixteen 256 x 64 SRAMs, which stream out to a
DMA engine. It is built in ASAP7 at a 1.125 GHz core clock as eight copies of
a hardened lane partition (`avg_lane`) under a top level (`avg_top`).

![Routed top level of release 1.2](runs/release-1.2/avg_top_final.png)

**Status: release 1.2. Both levels are signed off, and every project check
passes.** Both levels were built to GDS, ECO included, from an empty build
folder in a clean clone (run release-1.2). The top's first ECO left the
core_clk port skew at 56.1 ps against 44.4 ps. A wider clock step in the
ECO (commit 48d07bf) mended it in the same build folder, where the stage
hashes rebuilt only the top's ECO and final stages. Both levels then gave
SIGNOFF PASS, also under the release bars (`--release`), and all 8 of the
project's checks pass. One case of the checks' own failure demonstration
(`make checks-fail`) misses, and stands in signoff/pending.

## Targets and results

Every figure comes from run release-1.2, the release run of release 1.2,
unless the last column names another run.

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
| core_clk insertion, skew, flat | 595 ps, 100 ps | insertion at most 452.2 ps over 23,528 sinks; skew 73.7 ps, midway arrivals (127.6 ps latest late to earliest early) | `make checks-clock` |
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
- The project's clock check judges core_clk skew on each sink's arrival
  midway between early and late, as sign-off takes port skew. Up to release
  1.1 it judged the latest late against the earliest early arrival, which
  puts opposite derates on the shared trunk of both sinks and read 129.5 ps
  in run top-route-eleventh. That figure is still reported (see the plan's
  clock section).

The build ran in a clean clone with an empty build folder: `make -j2
lane-views top-synth`, then `make THREADS=8 top-final`. The sign-off runs
and the checks used the commands that `make signoff` runs, started by hand
so that they could run side by side, and `signoff run --release` ran on
each level with its own output folder. `make handoff`, `make
handoff-check` and `make handoff-check-fail` ran on the result
(runs/release-1.2.rst). Release 1.1 (tag `release-1.1`) is the same design
built in release 1.0's folder, and release 1.0 (tag `release-1.0`) failed
the top's setup by 26.4 ps.

## Open items

- **`make checks-fail`: 19 of 20 cases.** The flat_exceptions case times
  the flat top with the lane's crossing exceptions taken out and must see
  hold fail, but it passed (hold +16.7 ps at SS). The top's functional
  constraints carry clock-level exceptions between `rx_fclk*` and
  `core_clk` for the lanes' `scan_out` paths, and those also cover the
  lanes' internal crossings in the flat run. The case therefore no longer
  shows that the flat check reads the lane's exceptions.
- The top's output setup on `dma_data[32]` has only 0.5 ps to spare at SS
  in sign-off, where the flow's own extraction read no path under 7.8 ps.
- The flat core_clk skew of 73.7 ps includes the 40 ps by which the
  tree aims the banks' result registers late. That useful skew buys their
  saturating add its setup, so the skew budget has about 60 ps left for the
  tree itself. The latest late to earliest early figure is 127.6 ps.
- The top's global and detailed routes do not repeat from run to run. From
  the same tree database, the hold repair on the global routes left
  -47.2 ps of setup in run release-1.2, -35.3 ps in run top-route-eleventh
  and about -6 ps in run top-route-ninth. A rebuild of the top can differ
  from the release after global routing, and its ECO can then end
  differently.
- The ECO's clock step reads the routed clock only once. It cannot mend a
  register whose leaf is shared with registers that are not late, and it
  never raises early registers.
- The lanes' `scan_out` reaches the next top register through a lane view
  that times it from `rx_fclk`, so those eight links have no shift-mode
  launch at the top. The lane's chain should end on a `core_clk` register.
- The ECO stage's full route, for an incremental route that leaves
  markers, has not yet run on any database.
- The top's balanced tree spreads its sinks over 25.8 ps in shift mode
  before routing, 0.8 ps over the plan's budget of 25 ps (run
  release-1.2, as in run top-route-eleventh).
- The `make signoff` target itself was not run in this release. Its
  stages and its sign-off and check commands were run one by one, as the
  Release 1.2 section says.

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
