# Taaffeite-AVG

Taaffeite-AVG is the phase-cycled echo averager of a pulsed EPR spectrometer's
digitizer ASIC. It takes the eight sub-converter streams of a 9 GS/s
time-interleaved converter, mixes them to baseband with a one-octant NCO,
decimates them by 8 in a polyphase filter and accumulates phase-cycled shots
into four result slots held in sixteen 256 x 64 SRAMs, which stream out to a
DMA engine. It is built in ASAP7 at a 1.125 GHz core clock as eight copies of
a hardened lane partition (`avg_lane`) under a top level (`avg_top`).

![Routed top level of release 1.0](runs/release-1.0/avg_top_final.png)

**Status: release 1.0. The lane is signed off and the top is not.** In the
release run (run release-1.0), both levels were built from an empty build
folder to GDS. The lane gave SIGNOFF PASS, under the release bars as well.
The top gave SIGNOFF FAIL: setup at SS misses by 26.4 ps in
`u_sum`'s point add, whose cells the global placer spreads over about
200 um of the north strip, and every other timing, clock, power, DRC and
LVS check passes. The miss stands in signoff/pending with the three ECO
attempts that did not close it. Of the project's own checks, 6 of 8 pass. Flat timing fails on that setup miss and on shift-mode hold at the converter inputs, and the flat core_clk spread is 125.4 ps against 100 ps. Both stand in signoff/pending.

## Targets and results

Every figure comes from run release-1.0 unless the last column names
another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | 1000 points per kilocycle | 1000 points and 1000 readout words per kilocycle | release-1.0 (bench, workload run) |
| Bench runs | 12 pass | 12 pass on RTL; the gate-level runs pass on the synthesized and final netlists at both levels, from four power-up states each | release-1.0 |
| Coverage, lines and branches | 90%, 90% | 99.75%, 99.49% | release-1.0 |
| Mutants caught, top (all, control) | 26 of 30, 14 of 20 | 30 of 30 (and 1 equivalent), 19 of 20 | release-1.0 |
| Mutants caught, lane's own draw | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | release-1.0 |
| Accumulate loop model | no error | no error, 4,680,312 states | `make model`, not run again in the release run |
| Lane cells, LANE_TAPS = 5 | about 24,000 | 24,691 synthesized, 25,188 routed | release-1.0 |
| Top's own cells | 40,000 | 39,703 synthesized, 44,305 after the clock trees, 45,246 routed with the ECO | release-1.0 |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, also under the release bars (`--release`): setup +1.5 ps at SS, hold +11.8 ps at FF, 14.73 mW | release-1.0 |
| Top setup, sign-off | no negative slack | **-26.4 ps at SS on 1 of 23,298 endpoints** (`u_sum.point_i[22]`, open); +122.1 ps at TT, +167.8 ps at FF | release-1.0 |
| Top hold, sign-off | no negative slack | +0.4 ps at SS, +0.9 ps at FF (shift mode, `scan_in[1]` to lane 1) | release-1.0 |
| Top slew, sign-off | Liberty's limits | 0 pins over, worst 0.305 ns at SS against 0.32 ns | release-1.0 |
| Top router markers | 0 | 0 in the route stage (2,407 s on 14 threads) and 0 in the ECO's incremental route (599 s) | release-1.0 |
| Top setup on the global routes, before detailed routing | within 80 ps of met | -54.5 ps after repair, hold +4.9 ps; no overflow | release-1.0 |
| Lane capture flops to rx registers' mean | 44.4 ps | 35.2 ps at SS | release-1.0 |
| Lane DRC, LVS, power, IR drop | pass | pass; 14.73 mW; drop 0.32% on VSS, 0.26% on VDD | release-1.0 |
| Lane core_clk insertion | 190 ps | 125.2 ps mean at SS (the views' register mean) | release-1.0 |
| Lane utilization | 58% routed (57 to 59%) | 58.3% (3,484.5 of 5,974.2 um2, sign-off's areas); die 6,370.1 um2 against its 6,470 um2 goal | release-1.0 |
| Lane hold inside the lane, for flat timing | 5 ps | +11.8 ps at FF, the worst of both modes | release-1.0 |
| Top regions' density after the tree | 55% | 24 of 24 regions at or under 55% | `make checks-density` on release-1.0 |
| Top die | 89,000 um2 | 88,479 um2 (399.744 x 221.34 um) | release-1.0 |
| Top DRC, LVS | pass | DRC passes on 184 of the die's 920 windows with 0 markers judged; LVS passes | release-1.0 |
| Top clocks, sign-off | 60 ps clock slew; port skew 44.4 ps core_clk, 125 ps hclk | clock slew at most 51.0 ps at TT; port skew 16.4 ps core_clk, 8.9 ps hclk at SS | release-1.0 |
| Top channels | 12 um at most | 12.00 um routed | `make checks-layout` on release-1.0 |
| SLVT share | 28% at most | lane 1.2% of 25,188 cells, top 5.8% of 45,222 | `make checks-slvt` on release-1.0 |
| Scan shift, every chain | shifts intact | 9 of 9 chains shift intact (8 top chains of 3,185 or 3,186 cycles, the lane's of 1,839), routed netlists | `make checks-scan` on release-1.0 |
| Four-state reset run | no unknown control output | 14 of 14 | `make checks-reset` on release-1.0's synthesis |
| Lane capture spread | 40 ps | at most 0.9 ps at SS and FF, every lane instance, flat; capture setup at least 251.4 ps and hold 222.9 ps | `make checks-lane-table` on release-1.0 |
| core_clk insertion, skew, flat | 595 ps, 100 ps | insertion at most 479.5 ps over 23,528 sinks; **spread 125.4 ps** (open) | `make checks-clock` on release-1.0 |
| Flat timing across both levels | no negative slack | **3 of 16 items fail**: functional setup -26.4 ps at SS (as sign-off), shift-mode hold -21.7 ps at SS and -26.6 ps at FF on the converter inputs (open) | `make checks-flat-timing` on release-1.0 |
| Static IR drop | 1% lane, 2% top | lane 0.32% on VSS, 0.26% on VDD; top 1.15% on VSS, 1.09% on VDD, lanes included | release-1.0 (sign-off's ir check) |
| Power in the workload | none | 234.9 mW at TT, of which the lanes 117.8 mW and 40 mW assumed for the SRAMs | release-1.0 |
| Sign-off at both levels | SIGNOFF PASS | lane SIGNOFF PASS; **top SIGNOFF FAIL** on its setup miss | release-1.0 |

The run names refer to [runs/runs.rst](runs/runs.rst). The SRAM has a
typical view only, so every figure that times it is an estimate with a 10%
derate.

## Release 1.0

Release 1.0 is the commit that adds this section and the record of run
release-1.0, tagged `release-1.0`. The release run built both levels from
commit 0ed1704, whose RTL, constraints and flow the release holds
unchanged. It contains:

- the RTL of both levels, frozen at commit a98b841 with the three changes
  listed in the plan's section on RTL freeze, the testbench, the reference
  model and the Murphi model of the accumulate loop;
- the constraints of both levels in the functional and shift modes, and the
  flow that builds both levels to GDS with `make signoff`;
- the hand-off that `make handoff` writes from the final databases (GDS,
  LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each level, with a
  manifest), and the integration notes (doc/integration.rst) with the lane
  table of the release run;
- the record of the release run (runs/release-1.0.rst) with the tool's
  lines, both layout pictures and the drop maps.

What is open in it is listed below.

## Open items

- **Top setup at SS: -26.4 ps** on one endpoint, `u_sum.quad_i[0][6]` to
  `u_sum.point_i[22]` (run release-1.0). The point add's cells stand spread
  over about 200 um of the north strip, and its long wires on M2 and M3
  dominate the path. Three ECO attempts on the routed top missed it, because
  every functional repair reroutes what it changes and those routes came out
  far slower than the repair's estimate: one round gave -37.2 ps, three
  rounds with a 5 ps margin -31.4 and then -34.4 ps, and a repair at 1.5
  times the wire RC -83.4 ps. The SLVT swap pass, which keeps every wire,
  took -37.2 to -26.4 ps, and every cell on the worst path is now SLVT. The
  next change is the point pipeline's fence, which took the slack after
  repair on the global routes from -54.5 to -6.4 ps (run top-route-ninth)
  and -14.3 ps (run top-route-tenth, stopped in detailed routing).
- **Flat shift-mode hold on the converter inputs:** -21.7 ps at SS and
  -26.6 ps at FF into the lanes' capture flops. The shift constraints count
  each input's minimum delay of 0 from the top registers' mean scan_clk
  arrival, which the locked limits set for every shift-mode port, and each
  lane's capture leaf, behind the lane's clock mux, is clocked after it.
  Sign-off does not see these paths, because the lane views' converter
  arcs hang on `rx_fclk`, which shift mode holds idle. Two delay cells on
  each input mended it in run top-route-ninth but cost the capture setup
  slack (251.4 to 54.2 ps); one cell (run top-route-tenth) kept 171.6 ps of
  it at the tree stage, and its routed hold was not measured.
- **Flat core_clk spread 125.4 ps** against 100 ps. The latest sinks are the
  banks' result registers, which the tree aims 40 ps after the others for
  the setup of their saturating add, and the derates spread the rest.
- The lanes' `scan_out` reaches the next top register through a lane view
  that times it from `rx_fclk`, so those eight links have no shift-mode
  launch at the top. The lane's chain should end on a `core_clk` register.
- The top's detailed route did not repeat run top-route-eighth's from the
  same guides on the same 14 threads (-48.4 ps against -49.2 ps), so a
  rebuild of the top can differ from the release run after global routing.
- The ECO stage's full route, for an incremental route that leaves
  markers, has not yet run on any database.
- The flow scripts were not read again against the team's style for this
  release, because any edit to them makes the stages run again.
- runs/signoff.csv holds the lane's and the top's figures of run
  release-1.0.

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
