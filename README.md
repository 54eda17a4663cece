# Taaffeite-AVG

Taaffeite-AVG is the phase-cycled echo averager of a pulsed EPR spectrometer's
digitizer ASIC. It takes the eight sub-converter streams of a 9 GS/s
time-interleaved converter, mixes them to baseband with a one-octant NCO,
decimates them by 8 in a polyphase filter and accumulates phase-cycled shots
into four result slots held in sixteen 256 x 64 SRAMs, which stream out to a
DMA engine. It is built in ASAP7 at a 1.125 GHz core clock as eight copies of
a hardened lane partition (`avg_lane`) under a top level (`avg_top`).

![Routed top level of release 1.6](runs/release-1.6/avg_top_final.png)

**Status: release 1.6 is signed off.** Both levels give SIGNOFF PASS, also
under the release bars (`--release`): the lane in run release-1.4 and the
top in run release-1.6. Five of the project's eight checks pass. Three miss
their targets and are listed in signoff/pending and under "Open items":
core_clk skew at 5% OCV (111.8 ps against 100 ps), flat setup on one
`dma_ready` path (-5.0 ps, which sign-off passes at +6.3 ps) and the
density of one SRAM gap after the tree (58.0% against 55%).

## Targets and results

The lane's figures come from run release-1.4 and the top's from run
release-1.6, unless the last column names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | 1000 points per kilocycle | 1000 points and 1000 readout words per kilocycle | release-1.6 (bench, workload run) |
| Bench runs | 12 pass | 12 pass on RTL; the gate-level runs pass on the synthesized and final netlists at both levels, from four power-up states each | release-1.6, lane release-1.4 |
| Coverage, lines and branches | 90%, 90% | top 99.75%, 99.49%; lane 99.60%, 99.14% | release-1.6, lane release-1.4 |
| Mutants caught, top (all, control) | 26 of 30, 14 of 20 | 30 of 30 (and 1 equivalent), 19 of 20 | release-1.6 |
| Mutants caught, lane's own draw | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | release-1.4 |
| Accumulate loop model | no error | no error, 4,680,312 states | `make model` on release 1.6 |
| Lane cells, LANE_TAPS = 5 | about 24,000 | 24,691 synthesized, 25,159 routed | release-1.4 |
| Top's own cells | 40,000 | 39,706 synthesized, 44,601 after the clock trees (run release-1.5), 45,241 routed with the ECO | release-1.6 |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, also under the release bars (`--release`): setup +6.3 ps at SS, hold +12.6 ps at FF, 14.72 mW | release-1.4 |
| Top setup, sign-off | no negative slack | +6.3 ps at SS (`dma_ready` to the scheduler's `slot_state[7]`), +110.4 ps at TT, +160.5 ps at FF; output setup +30.4 ps at SS (`dma_data[37]`) | release-1.6 |
| Top hold, sign-off | no negative slack | +17.8 ps at SS, +1.7 ps at FF (both modes) | release-1.6 |
| core_clk checks at the lanes' `rst_n`, sign-off's timing | no negative slack | setup +123.7 ps at SS (lane 0, from the core reset synchronizer), hold +33.2 ps at FF (lane 3, from its reset flop) | release-1.6 (sign-off's database, SPEF and SDC, read by `report_checks`) |
| Top slew, sign-off | Liberty's limits | 0 pins over, worst 0.315 ns at FF against 0.32 ns | release-1.6 |
| Top router markers | 0 | 0 in the route stage (5,339 s, run release-1.5) and 0 in the ECO's incremental route (1,238 s) | release-1.6 |
| Top setup on the global routes, before detailed routing | within 80 ps of met | -47.7 ps after repair, hold +4.3 ps; no overflow | release-1.5 |
| Lane capture flops to rx registers' mean | 44.4 ps | 34.4 ps at SS | release-1.4 |
| Lane DRC, LVS, power, IR drop | pass | pass; 14.72 mW; drop 0.30% on VSS, 0.26% on VDD | release-1.4 |
| Lane core_clk insertion | 190 ps | 123.1 ps mean at SS (the views' register mean) | release-1.4 |
| Lane utilization | 58% routed (57 to 59%) | 58.9% (3,481.8 of 5,974.2 um2, sign-off's areas); die 6,370.1 um2 against its 6,470 um2 goal | release-1.4 |
| Lane hold inside the lane, for flat timing | 5 ps | +12.6 ps at FF, the worst of both modes | release-1.4 |
| Top regions' density after the tree | 55% | **misses**: 23 of 24 regions at or under 55%, one SRAM gap at 58.0% (listed in signoff/pending) | `make checks-density` on run release-1.5's clock stage |
| Top die | 89,000 um2 | 88,479 um2 (399.744 x 221.34 um) | release-1.6 |
| Top DRC, LVS | pass | DRC passes with 0 markers judged, on the 184 of the die's 920 windows that the command samples; LVS passes | release-1.6 |
| Top clocks, sign-off | 60 ps clock slew; port skew 44.4 ps core_clk, 125 ps hclk | clock slew at most 47.2 ps at TT; port skew 19.2 ps core_clk, 6.3 ps hclk at SS | release-1.6 |
| Top channels | 12 um at most | 12.00 um routed | `make checks-layout`, release-1.6 |
| SLVT share | 28% at most | lane 1.1% of 25,159 cells, top 5.6% of 45,241 | `make checks-slvt`, release-1.6 |
| Scan shift, every chain | shifts intact | 9 of 9 chains shift intact (8 top chains of 3,185 or 3,186 flops, the lane's of 1,839), routed netlists | `make checks-scan`, release-1.6 |
| Four-state reset run | no unknown control output | 14 of 14 | `make checks-reset`, release-1.6 |
| Lane capture spread | 40 ps | at most 1.9 ps at SS and 1.2 ps at FF, every lane instance, flat; capture setup at least 53.5 ps and hold 312.4 ps | `make checks-lane-table`, release-1.6 |
| core_clk insertion, skew, flat | 595 ps, 100 ps at 5% OCV | insertion at most 445.1 ps over 23,528 sinks; skew **misses**: 111.8 ps at 5% OCV (nominal 69.0 ps, midway arrivals), listed in signoff/pending | `make checks-clock`, release-1.6 |
| Flat timing across both levels | no negative slack | **misses**: 15 of 16, functional setup -5.0 ps at SS on one `dma_ready` path that sign-off passes (listed in signoff/pending); hold +17.8 ps at SS and +1.7 ps at FF in both modes | `make checks-flat-timing`, release-1.6 |
| Static IR drop | 1% lane, 2% top | lane 0.30% on VSS, 0.26% on VDD; top 1.08% on VSS, 0.80% on VDD, lanes included | sign-off's ir check, release-1.6, lane release-1.4 |
| Power in the workload | none | 234.2 mW at TT, of which the lanes 117.8 mW and 40 mW assumed for the SRAMs | release-1.6 |
| Sign-off at both levels | SIGNOFF PASS | SIGNOFF PASS at both levels, also under the release bars (`--release`) | release-1.6, lane release-1.4 |

The run names refer to [runs/runs.rst](runs/runs.rst). The SRAM has a
typical view only, so every figure that times it is an estimate with a 10%
derate.

## Release 1.6

Release 1.6 is the commit that holds this section and the record of run
release-1.6. Against release 1.2 (commit fe00cab) it changes the design,
its constraints, the flow and the checks as follows:

- The core reset synchronizer's output asserts the core domain's reset,
  the AHB link's reset and each lane's reset directly, beside their
  registered copies, so `dma_valid` is 0 from the first edge that samples
  `core_rst_n` low. The testbench's core_reset run asserts the reset at
  random phases while a record streams with `dma_ready` high and checks
  that no word is transferred after that edge.
- The top's lane reset exception runs from the lanes' reset flops and the
  core reset synchronizer to `rx_fclk*` only, so the `core_clk` setup and
  hold checks at the lanes' `rst_n` pins are timed in sign-off.
- The project's clock check judges `core_clk` skew at 5% OCV, with only the
  shared path's credit removed.
- The lane's scan chain starts and ends on `core_clk` registers, with its
  `rx_fclk` registers between two lockup latches, and the top's scan
  reorder keeps a synchronizer's first stage off the end of a chain.
- The ECO and final stages read the SDC after the routed parasitics, so
  that the port budgets take the reference register that sign-off takes.
- The top's ECO repairs setup to 3 ps of slack and hold to 1 ps in both
  modes. When the paths from `dma_ready` miss setup after routing, it can
  give the registers behind the readout's load enable a later clock, but
  only while the latest of them stays within 35 ps of the registers' mean.
  In run release-1.6 it left them as routed.
- The top's sign-off lists under `[[retimed]]` the eight RTL registers that
  flat synthesis merged with equal registers of other modules, so that the
  rtl check rests their cones on its random runs (the check paired them
  unaided in runs release-1.4 and release-1.5, and not on this run's final
  netlist).

The release was built in stages whose inputs had not changed since earlier
runs, and make found each by its content hash: the lane and its views from
an empty build folder in run release-1.4 (`make -j2 lane-views
top-synth`), with the top's synthesis, floorplan and placement; the top's
clock stage and route in run release-1.5; its ECO and final stage in run
release-1.6 (`make THREADS=8 top-final` each time). The sign-off runs
used the command that `make signoff` runs, started by hand so that they
could run side by side, and `signoff run --release` ran on each level with
its own output folder. The checks ran by target in three groups side by
side, the scan check with its time-out raised by hand to 5,400 s before the
two-hour default was committed. `make handoff`, `make handoff-check` and
`make handoff-check-fail` passed on the result. The records are
runs/release-1.4.rst, runs/release-1.5.rst and runs/release-1.6.rst.

## Open items

- **core_clk skew at 5% OCV misses its limit**: 111.8 ps against 100 ps
  (nominal 69.0 ps). The worst pair shares only the root buffer: bank 2's
  `result_address[2]` register, which the tree aims 40 ps late for the
  saturating add, against an alignment entry. Meeting 100 ps needs less
  useful skew or a shorter unshared tree, and no run has tried either.
- **Flat setup misses by 5.0 ps** on a path from `dma_ready` to the
  scheduler's `slot_state[7]`, which sign-off passes at +6.3 ps. The flat
  check counts the port budgets from the register nearest the mean of
  every `core_clk` register, the lanes' included (407.3 ps at SS), while
  sign-off and the integration notes count them from the mean of the top's
  own registers (396.0 ps). The flat check has not been changed.
- **The top's density check fails** on one of 24 regions: the sixth gap of
  the second macro row holds its cells at 58.0% after the tree, against
  55%. The core_clk root buffers, 136 leaf buffers and 44 of the tree
  builder's balance loads stand there, against 52 to 62 leaf buffers in
  the other gaps, while its logic cells match theirs. The route has no
  marker there.
- The rtl check's proof of the cones behind the eight merged registers
  rests on random runs. Keeping their names through synthesis, as the
  check's note suggests, needs the top synthesized again. Why the check
  paired them on earlier final netlists and not on this one was not traced.
- Sign-off's DRC ran on a sample of 184 of the top's 920 windows (the
  command's choice for a die of this size), so 736 windows have not been
  checked against the deck. Other samples can be drawn with `--seed`, and
  none has been.
- The flow's final stage read +5.8 ps of setup at SS and sign-off +6.3 ps.
  The two extract the parasitics and choose the port budgets' reference
  register each on its own.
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
- The `make signoff` target itself has not been run. Its stages and its
  sign-off and check commands were run one by one.
- The top's shift simulation in `make checks-scan` takes over an hour
  (3,785 s in run release-1.6), and the whole of `make checks` about as
  long when its targets run side by side.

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
| `make checks` | the project's own checks of what sign-off does not measure (`CHECKS_STAGE=place` for placed data); the top's scan simulation alone takes over an hour, within its two-hour time-out (`CHECK_SIM_TIMEOUT`) |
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
