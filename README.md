# Taaffeite-AVG

Taaffeite-AVG is the phase-cycled echo averager of a pulsed EPR spectrometer's
digitizer ASIC. It takes the eight sub-converter streams of a 9 GS/s
time-interleaved converter, mixes them to baseband with a one-octant NCO,
decimates them by 8 in a polyphase filter and accumulates phase-cycled shots
into four result slots held in sixteen 256 x 64 SRAMs, which stream out to a
DMA engine. It is built in ASAP7 at a 1.125 GHz core clock as eight copies of
a hardened lane partition (`avg_lane`) under a top level (`avg_top`).

![Routed top level of release 1.1](runs/top-route-eleventh/avg_top_final.png)

**Status: release 1.1. Both levels are signed off.** The lane comes from
the release run of release 1.0 (run release-1.0), built from an empty build
folder. The top was built again from its floorplan in that run's build
folder with the point pipeline's fence, two delay cells on each converter
data and frame input, and an ECO step for the core_clk port skew (run
top-route-eleventh). Both levels gave SIGNOFF PASS, also under the release
bars (`--release`). Of the project's own checks, 7 of 8 pass: the flat
core_clk spread is 129.5 ps against 100 ps, and stands in signoff/pending.
No build of the whole design from an empty folder has been made with the
flow of release 1.1; see the open items.

## Targets and results

Every figure comes from run top-route-eleventh for the top and run
release-1.0 for the lane, as the last column says.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | 1000 points per kilocycle | 1000 points and 1000 readout words per kilocycle | release-1.0, top-route-eleventh (bench, workload run) |
| Bench runs | 12 pass | 12 pass on RTL; the gate-level runs pass on the synthesized and final netlists at both levels, from four power-up states each | release-1.0, top-route-eleventh |
| Coverage, lines and branches | 90%, 90% | 99.75%, 99.49% | release-1.0, top-route-eleventh |
| Mutants caught, top (all, control) | 26 of 30, 14 of 20 | 30 of 30 (and 1 equivalent), 19 of 20 | release-1.0, top-route-eleventh |
| Mutants caught, lane's own draw | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | release-1.0 |
| Accumulate loop model | no error | no error, 4,680,312 states | `make model`, not run again in the release run |
| Lane cells, LANE_TAPS = 5 | about 24,000 | 24,691 synthesized, 25,188 routed | release-1.0 |
| Top's own cells | 40,000 | 39,703 synthesized, 44,432 after the clock trees, 45,048 routed with the ECO | top-route-eleventh |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, also under the release bars (`--release`): setup +1.5 ps at SS, hold +11.8 ps at FF, 14.73 mW | release-1.0 |
| Top setup, sign-off | no negative slack | +10.7 ps at SS (`u_align.lane[1].stage[0][35]`), +135.7 ps at TT, +174.7 ps at FF | top-route-eleventh |
| Top hold, sign-off | no negative slack | +4.8 ps at SS, +0.9 ps at FF (both modes, bank 7's `read_data` to `port_data` scan input) | top-route-eleventh |
| Top slew, sign-off | Liberty's limits | 0 pins over, worst 0.294 ns at SS against 0.32 ns | top-route-eleventh |
| Top router markers | 0 | 0 in the route stage (2,268 s on 14 threads) and 0 in the ECO's incremental route (528 s) | top-route-eleventh |
| Top setup on the global routes, before detailed routing | within 80 ps of met | -35.3 ps after repair, hold +7.7 ps; no overflow | top-route-eleventh |
| Lane capture flops to rx registers' mean | 44.4 ps | 35.2 ps at SS | release-1.0 |
| Lane DRC, LVS, power, IR drop | pass | pass; 14.73 mW; drop 0.32% on VSS, 0.26% on VDD | release-1.0 |
| Lane core_clk insertion | 190 ps | 125.2 ps mean at SS (the views' register mean) | release-1.0 |
| Lane utilization | 58% routed (57 to 59%) | 58.3% (3,484.5 of 5,974.2 um2, sign-off's areas); die 6,370.1 um2 against its 6,470 um2 goal | release-1.0 |
| Lane hold inside the lane, for flat timing | 5 ps | +11.8 ps at FF, the worst of both modes | release-1.0 |
| Top regions' density after the tree | 55% | 24 of 24 regions at or under 55% | `make checks-density` on top-route-eleventh |
| Top die | 89,000 um2 | 88,479 um2 (399.744 x 221.34 um) | release-1.0, top-route-eleventh |
| Top DRC, LVS | pass | DRC passes with 0 markers judged; LVS passes | top-route-eleventh |
| Top clocks, sign-off | 60 ps clock slew; port skew 44.4 ps core_clk, 125 ps hclk | clock slew at most 42.5 ps at TT; port skew 41.9 ps core_clk, 8.4 ps hclk at SS | top-route-eleventh |
| Top channels | 12 um at most | 12.00 um routed | `make checks-layout` on top-route-eleventh |
| SLVT share | 28% at most | lane 1.2% of 25,188 cells, top 5.3% of 45,024 | `make checks-slvt` on top-route-eleventh |
| Scan shift, every chain | shifts intact | 9 of 9 chains shift intact (8 top chains of 3,185 or 3,186 cycles, the lane's of 1,839), routed netlists | `make checks-scan` on top-route-eleventh |
| Four-state reset run | no unknown control output | 14 of 14 | `make checks-reset` on top-route-eleventh |
| Lane capture spread | 40 ps | at most 1.8 ps at SS and 1.2 ps at FF, every lane instance, flat; capture setup at least 54.1 ps and hold 312.0 ps | `make checks-lane-table` on top-route-eleventh |
| core_clk insertion, skew, flat | 595 ps, 100 ps | insertion at most 462.4 ps over 23,528 sinks; **spread 129.5 ps** (open) | `make checks-clock` on top-route-eleventh |
| Flat timing across both levels | no negative slack | 16 of 16: functional setup +1.5 ps at SS, hold +4.8 ps at SS and +0.9 ps at FF in both modes | `make checks-flat-timing` on top-route-eleventh |
| Static IR drop | 1% lane, 2% top | lane 0.32% on VSS, 0.26% on VDD (release-1.0); top 1.01% on VSS, 1.14% on VDD, lanes included (top-route-eleventh) | sign-off's ir check |
| Power in the workload | none | 234.0 mW at TT, of which the lanes 117.8 mW and 40 mW assumed for the SRAMs | top-route-eleventh |
| Sign-off at both levels | SIGNOFF PASS | SIGNOFF PASS at both levels, also under the release bars (`--release`) | top-route-eleventh (the lane's data from release-1.0) |

The run names refer to [runs/runs.rst](runs/runs.rst). The SRAM has a
typical view only, so every figure that times it is an estimate with a 10%
derate.

## Release 1.1

Release 1.1 is the commit tagged `release-1.1`, which holds this section
and the record of run top-route-eleventh. It holds the RTL, constraints and
flow of release 1.0 with three changes to the top's flow (commit 27d7c29):

- the point pipeline (`u_sum`'s point registers, the phase stage and the
  capture registers, with their fan-in logic) is placed in one fence of the
  north strip, which took the routed top from -48.4 ps (run release-1.0) to
  -20.8 ps before its ECO;
- each converter data and frame input gets two HB4xp67 delay cells in place
  of its buffer, which mends the flat shift-mode hold that release 1.0
  missed at the converter inputs, at a cost in the capture window that the
  integration notes give;
- the functional ECO pass takes out the clock tree's delay buffers above
  core_clk port registers that the routed clock left more than 20 ps late
  of the registers' mean; in run top-route-eleventh it took out two above
  the readout's `dma_slot` registers, which stood 56.5 ps late against
  44.4 ps.

The lane's data, its sign-off and its views are those of run release-1.0.
The top was built from its floorplan in that run's build folder, so the
stage hashes kept the lane and the top's synthesis from the empty folder.
`signoff run` gave SIGNOFF PASS at both levels, also with `--release`,
`make checks` passed 7 of 8, and `make handoff`, `make handoff-check` and
`make handoff-check-fail` ran on the result (runs/top-route-eleventh.rst).
Release 1.0 (tag `release-1.0`, runs/release-1.0.rst) is the same design
with the top failing setup by 26.4 ps.

## Open items

- **Flat core_clk spread 129.5 ps** against 100 ps (run
  top-route-eleventh). The latest sinks are bank 4's port registers and
  the banks' result registers, which the tree aims 40 ps after the others
  for the setup of their saturating add (35.4 ps of setup slack at SS with
  it, run release-1.0), and the derates spread about 45 ps more.
- **No empty-folder build with this flow.** Release 1.1 was built in the
  build folder of run release-1.0; the lane's stages and the top's
  synthesis were found up to date there by their content hashes. A
  `make signoff` from an empty folder takes several hours on this machine
  (run release-1.0) and was not run for this release.
- The core_clk port skew passes with 2.5 ps to spare at SS. The port
  registers as a whole arrive about 12 ps after the mean of all core_clk
  registers, and the registers at the edge share their leaves with
  registers that are not on port paths, which the ECO step leaves alone.
  A trial that widens the step to every late register (run
  top-eco-trial) read the port registers within 19.0 ps of the mean, at
  3.9 ps of setup before the swap pass, and is not yet in the flow.
- The top's global and detailed routes do not repeat from run to run: from
  the same tree database, the repair on the global routes left -39.3 ps in
  run top-route-eleventh against -6.4 ps in run top-route-ninth, and the
  detailed route of run release-1.0 did not repeat run top-route-eighth's.
  A rebuild of the top can differ from the release after global routing.
- The ECO's port-skew step runs inside the functional ECO pass, so it acts
  only when that pass has setup, hold or slew to repair; a routed top with
  nothing to repair would keep a late port register.
- The lanes' `scan_out` reaches the next top register through a lane view
  that times it from `rx_fclk`, so those eight links have no shift-mode
  launch at the top. The lane's chain should end on a `core_clk` register.
- The ECO stage's full route, for an incremental route that leaves
  markers, has not yet run on any database.
- The flow scripts were not read again against the team's style for this
  release, because any edit to them makes the stages run again.
- The top's balanced tree spreads its sinks over 25.8 ps in shift mode before
  routing, 0.8 ps over the plan's budget of 25 ps (run top-route-eleventh).
- runs/signoff.csv holds the lane's figures of run release-1.0 and the
  top's of run top-route-eleventh.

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
