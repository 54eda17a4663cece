# Taaffeite-AVG

Taaffeite-AVG is the phase-cycled echo averager of a pulsed EPR spectrometer's
digitizer ASIC. It takes the eight sub-converter streams of a 9 GS/s
time-interleaved converter, mixes them to baseband with a one-octant NCO,
decimates them by 8 in a polyphase filter and accumulates phase-cycled shots
into four result slots held in sixteen 256 x 64 SRAMs, which stream out to a
DMA engine. It is built in ASAP7 at a 1.125 GHz core clock as eight copies of
a hardened lane partition (`avg_lane`) under a top level (`avg_top`).

![Routed top level](runs/top-route-eighth/avg_top_final.png)

**Status: both levels signed off on the databases of their last runs; not yet
from one clean build.** The lane gave SIGNOFF PASS in both modes at SS, TT
and FF (run lane-route-seventh), builds from an empty build folder repeated
it byte for byte (runs lane-route-eighth and top-route-seventh), and its
sign-off was run again on that data in run top-route-eighth, PASS. The top
(run top-route-eighth) gave SIGNOFF PASS with an empty pending list for
sign-off: the readout's and the scheduler's decrements came out of their
slot-selection paths (an RTL change whose reason is the setup report of
run top-route-seventh), the clock gates stay where placement put them, and
the ECO on the routed top repaired setup from -49.2 to +1.2 ps, hold and
19 slew pins, and routed clean. Two of the project's own checks stay open,
each in the pending list: flat shift-mode hold on the converter inputs
(-27.9 ps at FF) and the flat core_clk spread (125.9 ps against 100 ps). A
`make signoff` from an empty build folder has not yet been run on this
state. RTL freeze is declared at commit a98b841 (see the plan's section on
RTL freeze); the readout's restructure after it rests on the setup report
of run top-route-second, and the decrement change on that of run
top-route-seventh.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | 1000 points per kilocycle | 1000 | bench, workload run |
| Bench runs | 12 pass | 12 pass on RTL; the gate-level runs pass at both levels, rx_late_stop at the top included | bench, lane-route-eighth, top-route-eighth |
| Coverage, lines and branches | 90%, 90% | 99.75%, 99.49% | bench |
| Mutants caught, top (all, control) | 26 of 30, 14 of 20 | 30 of 30 (and 1 equivalent), 19 of 20 (the survivor cannot change a port, see the plan) | bench, top-route-eighth |
| Mutants caught, lane's own draw | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | lane-route-fourth |
| Accumulate loop model | no error | no error, 4,680,312 states | `make model` |
| Lane cells, LANE_TAPS = 5 | about 24,000 | 24,691 synthesized, 25,188 routed | lane-route-seventh |
| Top's own cells | 40,000 | 39,703 synthesized, 44,305 after the clock trees, 45,248 routed with the ECO | top-route-eighth |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (setup +1.5 ps at SS, hold +11.8 ps at FF, 14.73 mW), repeated from an empty build folder and rebuilt to the same bytes; run again on the same data after the top's RTL change, PASS | lane-route-seventh, lane-route-eighth, top-route-seventh, top-route-eighth |
| Top setup and hold, sign-off | no negative slack | setup +1.2 ps at SS (`u_sum`'s point add); hold +0.9 ps at SS and +0.3 ps at FF, both modes | top-route-eighth |
| Top slew, sign-off | Liberty's limits | 0 pins over, worst 0.305 ns at SS against 0.32 ns | top-route-eighth |
| Top router markers | 0 | 0 in the route stage (2,465 s on 14 threads, the cores shared for part of it) and 0 in the ECO's incremental route (602 s) | top-route-eighth |
| Top setup on the global routes, before detailed routing | within 80 ps of met | -54.5 ps after repair, hold +4.9 ps; no overflow | top-route-eighth |
| Lane capture flops to rx registers' mean | 44.4 ps | 42.6 ps | lane-route-fifth |
| Lane DRC, LVS, power, IR drop | pass | pass (14.73 mW) | lane-route-seventh |
| Lane core_clk insertion | 190 ps | 125.2 ps mean at SS (the views' register mean) | lane-route-seventh |
| Lane utilization | 58% routed (57 to 59%) | 58.3% (3,484.5 of 5,974.2 um2, sign-off's areas); die 6,370.1 um2 against its 6,470 um2 goal | lane-route-seventh |
| Lane hold inside the lane, for flat timing | 5 ps | +11.8 ps at FF, the worst of both modes | lane-route-seventh |
| Top regions' density after the tree | 55% | band 47.0 to 52.4%, strip 38.7 to 51.2%, channels 49.9 to 54.5%, 24 of 24 regions at or under | top-route-eighth |
| Top die | 89,000 um2 | 88,479 um2 (399.744 x 221.34 um) | top-route-eighth |
| Top DRC, LVS | pass | DRC passes on 184 of the die's 920 windows (0 markers judged; 93,414 in rules that stock blocks break too, not judged); LVS by tracing: no short, open, well without a tap or missing label | top-route-eighth |
| Top clocks, sign-off | 60 ps clock slew; port skew 44.4 ps core_clk, 125 ps hclk | clock slew at most 51.7 ps at TT; port skew 15.8 ps core_clk, 9.6 ps hclk at SS | top-route-eighth |
| Top channels | 12 um at most | 12.00 um routed | `make checks-layout` on top-route-eighth |
| SLVT share | 28% at most | lane 1.2% of 25,188 cells, top 5.6% of 45,224 | `make checks-slvt` on top-route-eighth (with the lane of lane-route-eighth) |
| Scan shift, every chain | shifts intact | 9 of 9 chains shift intact (8 top chains of 3,185 to 3,186 cycles, the lane's of 1,839), routed netlists | `make checks-scan` on top-route-eighth |
| Four-state reset run | no unknown control output | 14 of 14 | `make checks-reset` on top-route-eighth's synthesis |
| Lane capture spread | 40 ps | at most 0.9 ps at SS and FF, every lane instance, flat; capture setup at least 251.4 ps and hold 222.9 ps | `make checks-lane-table` on top-route-eighth |
| core_clk insertion, skew, flat | 595 ps, 100 ps | insertion at most 479.2 ps over 23,528 sinks; spread 125.9 ps (open) | `make checks-clock` on top-route-eighth |
| Static IR drop | 1% lane, 2% top | lane 0.37%; top 1.15% on VSS, 1.08% on VDD, lanes included | lane-route-fourth, top-route-eighth (sign-off's ir check) |
| Sign-off at both levels | SIGNOFF PASS | lane SIGNOFF PASS; top SIGNOFF PASS, each on its last run's databases (not yet from one clean build) | lane-route-eighth, top-route-eighth |

The run names refer to [runs/runs.rst](runs/runs.rst). The SRAM has a
typical view only, so every figure that times it is an estimate with a 10%
derate.

## Open items

- Flat shift-mode hold (run top-route-eighth): -22.1 ps at SS and -27.9 ps
  at FF from the converter inputs into the lanes' capture flops. The shift
  constraints count each input's minimum delay of 0 from the top
  registers' mean scan_clk arrival, which the locked limits set for every
  shift-mode port, and each lane's capture leaf, behind the lane's clock
  mux, is clocked after it, with 5% of derate each way on about 300 ps of
  unshared tree. Sign-off does not see these paths: in shift mode the lane
  views' converter arcs hang on `rx_fclk`, which shift mode holds idle. In
  run top-route-ninth, two delay cells on each converter data input made
  flat timing pass (16 of 16), but took the capture setup slack from 251.4
  to 54.2 ps at SS; one cell would cost about half that.
- Flat core_clk spread 125.9 ps against 100 ps (run top-route-eighth). The
  latest sinks are the banks' result registers, which the tree aims 40 ps
  after the others for the setup of their saturating add; on the global
  routes of this run that add had 19.7 ps to spare with the 40 ps, so the
  aim cannot simply be dropped.
- The point pipeline (`u_sum`'s point add, the phase stage and the capture
  registers) stands in the strip, each stage spread over about 200 um, and
  its add is the top's worst path (+1.2 ps after the ECO). Run
  top-route-ninth gave it a fence of its own (setup after repair on the
  global routes -6.4 ps against -54.5 ps, routed -16.9 against -49.2 ps),
  and with the converter delay cells above it failed sign-off only on
  core_clk port skew: 3 of 174 port registers, the readout's `dma_slot`
  among them, up to 46.5 ps after the port registers' mean against 44.4 ps.
  Its flow change stands in runs/top-route-ninth/flow.patch; the project
  does not hold it yet.
- The lanes' `scan_out` reaches the next top register through a lane view
  that times it from `rx_fclk`, which shift mode holds idle, so those eight
  links have no shift-mode launch at the top. The functional mode bounds
  them to one period. The lane's chain should end on a `core_clk` register.
- The ECO stage's full route, for an incremental route that leaves
  markers, has not yet run on any database.
- `make signoff` from an empty build folder has not been run on this
  state, and the release (hand-off views, the lane table in the
  integration notes) waits for it. The whole run takes about three hours
  on this machine: the lane 33 minutes, the top's placement 8, tree 8,
  route 40 to 50, ECO 15, each sign-off run 8 (lane) and 30 minutes (top)
  at 6 to 8 jobs, and the project's checks 40.
- runs/signoff.csv holds the lane's figures of run lane-route-seventh and
  the top's of run top-route-eighth.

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
