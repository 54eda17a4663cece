# Taaffeite-AVG

Taaffeite-AVG is the phase-cycled echo averager of a pulsed EPR spectrometer's
digitizer ASIC. It takes the eight sub-converter streams of a 9 GS/s
time-interleaved converter, mixes them to baseband with a one-octant NCO,
decimates them by 8 in a polyphase filter and accumulates phase-cycled shots
into four result slots held in sixteen 256 x 64 SRAMs, which stream out to a
DMA engine. It is built in ASAP7 at a 1.125 GHz core clock as eight copies of
a hardened lane partition (`avg_lane`) under a top level (`avg_top`).

![Routed top level](runs/top-route-sixth/avg_top_final.png)

**Status: not signed off.** The lane is signed off: its seventh pass, on the
58% outline and with its ECO in both modes, gave SIGNOFF PASS in both modes
at SS, TT and FF (run lane-route-seventh), and a build from an empty build
folder on a new machine repeated it to the last figure (run
lane-route-eighth). The top was built in the same run (run top-route-sixth)
and routed to zero markers, but its ECO stage failed: the router stopped
twice on a pin without an access point (DRT-1231) and, with every net
rerouted, ended with 1,906 markers. Sign-off on the routed top without its
ECO fails on setup (-105.6 ps at SS in `u_sum`'s quad add, 19 endpoints),
hold (-0.04 ps at FF on one readout register) and 3 slew misses, each
listed in the pending list; LVS, DRC, IR drop, clocks, crossings, gate-level
runs, equivalence and the RTL check pass. The setup misses come from
synthesis, which maps the top's wide adds and counters as ripples: mapping
the slow files each on its own met timing after placement but added 9.8%
of cell area that the floorplan cannot hold (run top-place-sixth). RTL
freeze is declared at commit a98b841 (see the plan's section on RTL
freeze), and the readout's restructure after it rests on the setup report
of run top-route-second.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | 1000 points per kilocycle | 1000 | bench, workload run |
| Bench runs | 12 pass | 12 pass on RTL; the gate-level runs pass at both levels, rx_late_stop at the top included | bench, lane-route-eighth, top-route-sixth |
| Coverage, lines and branches | 90%, 90% | 99.75%, 99.49% | bench |
| Mutants caught, top (all, control) | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (the survivor cannot change a port, see the plan) | bench |
| Mutants caught, lane's own draw | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | lane-route-fourth |
| Accumulate loop model | no error | no error, 4,680,312 states | `make model` |
| Lane cells, LANE_TAPS = 5 | about 24,000 | 24,691 synthesized, 25,188 routed | lane-route-seventh |
| Top's own cells | 40,000 | 39,316 synthesized, 45,659 after the clock trees, 46,621 routed | top-route-sixth |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (setup +1.5 ps at SS, hold +11.8 ps at FF, 14.73 mW), repeated from an empty build folder | lane-route-seventh, lane-route-eighth |
| Top setup and hold, sign-off | no negative slack | setup -105.6 ps at SS (19 endpoints, `u_sum`'s quad add); hold -0.04 ps at FF (1 endpoint), on the routed top without its ECO (open) | top-route-sixth |
| Top slew, sign-off | Liberty's limits | 3 pins over at SS, worst 0.350 ns against 0.32 ns, without the ECO (open) | top-route-sixth |
| Top router markers | 0 | 0 in the route stage (1,748 s on 14 threads); the ECO's reroute failed with 1,906 (open) | top-route-sixth |
| Top setup on the global routes, before detailed routing | within 80 ps of met | -76.2 ps after repair | top-route-sixth |
| Lane capture flops to rx registers' mean | 44.4 ps | 42.6 ps | lane-route-fifth |
| Lane DRC, LVS, power, IR drop | pass | pass (14.73 mW) | lane-route-seventh |
| Lane core_clk insertion | 190 ps | 125.2 ps mean at SS (the views' register mean) | lane-route-seventh |
| Lane utilization | 58% routed (57 to 59%) | 58.3% (3,484.5 of 5,974.2 um2, sign-off's areas); die 6,370.1 um2 against its 6,470 um2 goal | lane-route-seventh |
| Lane hold inside the lane, for flat timing | 5 ps | +11.8 ps at FF, the worst of both modes | lane-route-seventh |
| Top regions' density after the tree | 55% | band 47.9 to 53.7%, strip 39.2 to 51.8%, channels 52.1 to 58.8%, 4 of 8 over (open) | top-route-sixth |
| Top die | 89,000 um2 | 88,479 um2 (399.744 x 221.34 um) | top-route-sixth |
| Top DRC, LVS | pass | DRC passes on 184 of the die's 920 windows (92,315 markers in 18 rules that stock blocks break too, not judged); LVS by tracing: no short, open, well without a tap or missing label | top-route-sixth |
| Top clocks, sign-off | 60 ps clock slew; port skew 44.4 ps core_clk, 125 ps hclk | clock slew at most 58.8 ps at TT; port skew 41.3 ps core_clk, 11.0 ps hclk at SS | top-route-sixth |
| Top channels | 12 um at most | 12.00 um routed | `make checks-layout` on top-route-sixth |
| SLVT share | 28% at most | lane 1.4% of 24,471 cells, top 7.4% of 46,597 | `make checks` on top-route-second (lane), `make checks-slvt` on top-route-sixth (top) |
| Scan shift, every chain | shifts intact | 9 of 9 chains shift intact (8 top chains of 3,187 to 3,188 cycles, the lane's of 1,839), routed netlists | `make checks-scan` on top-route-sixth |
| Four-state reset run | no unknown control output | 14 of 14 | `make checks-reset` on top-route-sixth's synthesis |
| Lane capture spread | 40 ps | at most 0.9 ps at SS and FF, every lane instance, flat; capture setup at least 251.4 ps and hold 222.9 ps | `make checks` on top-route-third |
| core_clk insertion, skew, flat | 595 ps, 100 ps | insertion at most 399.8 ps over 23,539 sinks; spread 106.9 ps (open) | `make checks` on top-route-third |
| Static IR drop | 1% lane, 2% top | lane 0.37%; top 0.88% on VSS, 0.78% on VDD, lanes included | lane-route-fourth, top-route-sixth (sign-off's ir check) |
| Sign-off at both levels | SIGNOFF PASS | lane SIGNOFF PASS; top SIGNOFF OPEN with the pending list (setup, hold, slew open) | lane-route-eighth, top-route-sixth |

The run names refer to [runs/runs.rst](runs/runs.rst). The SRAM has a
typical view only, so every figure that times it is an estimate with a 10%
derate.

## Open items

- The top is not signed off. Run top-route-sixth, built with `make -j2
  signoff` from an empty build folder, routed the top to zero markers, and
  its ECO stage failed, so sign-off judged the routed database without it:
  - setup: -105.6 ps at SS, 19 endpoints, in `u_sum`'s quad add, which
    synthesis built as a ripple of majority gates (668 ps at SS) and whose
    registers stand far from it (a 102.5 ps wire at 311 ps of slew).
  - hold: -0.04 ps at FF on one readout register, and slew: 3 pins over at
    SS, worst 0.350 ns. The failed ECO had repaired both.
  - The pending rows for the `scan_out` port buffers, the output delay of
    `dma_valid` and the wells of the converter buffer row were removed:
    sign-off found nothing under them.
- The top's ECO does not route. On the routed database that the route stage
  writes, the router starts from about 2,600 violations where the lane's
  starts from 80, stops on pins without an access point (DRT-1231) on
  registers that the ECO did not touch, and, with every net rerouted, ended
  with 1,906 markers, most of them M1 and M2 spacing to the supply rails.
  Repairing and routing in the route stage's own session would avoid the
  read-back; it has not been tried.
- Synthesis maps the whole top in one ABC run, whose area recovery relaxes
  every path to the delay of the slowest one: a 32-bit add maps at 319 ps
  alone and at 1,115 ps beside a 32 x 32 multiply. Mapping seven source
  files each on its own took the placed top from -95.1 to -1.7 ps but added
  9,091 cells and 9.8% of cell area, and after the tree every channel and
  half the band went over 55%; three files (`u_sum`, the scheduler and the
  register file) with fences on the quad sums added 3.3% of area but moved
  the misses into the scheduler (-79.9 ps after the tree, run
  top-place-sixth). The fences on the quad sums alone stopped the global
  route in overflow removal.
- The channels between the SRAMs read 52.1 to 58.8% after the clock trees
  (4 of 8 over 55%), the band 47.9 to 53.7% and the strip 39.2 to 51.8%
  (run top-route-sixth). The die cannot grow for it: the SRAM pairs' base
  steps by 2.16 um so that their pins land on M4 tracks, and one step
  (863 um2) is more than the 521 um2 left under the 89,000 um2 goal.
- The lanes' `scan_out` reaches the next top register through a lane view
  that times it from `rx_fclk`, which shift mode holds idle, so those eight
  links have no shift-mode launch at the top. The functional mode bounds
  them to one period. The lane's chain should end on a `core_clk` register.
- Flat timing (run top-route-third, not run again on top-route-sixth):
  shift-mode hold -10.8 ps at SS and -19.3 ps at FF on the converter inputs
  into the lanes' capture flops, whose leaf is clocked about 26 ps after the
  top registers' mean, from which the shift constraints count the inputs'
  minimum delay of 0; the locked limits set that minimum for every
  shift-mode port. Flat clock spread 106.9 ps against 100 ps, from lane[4]'s
  register block to `u_align.lane[7]`, of which the 5% derates make about
  50 ps. The flat checks and the lane table were not run on run
  top-route-sixth.
- runs/signoff.csv holds the lane's figures of run lane-route-seventh and
  the top's of run top-route-sixth.
- `make signoff` from an empty build folder ran once (runs lane-route-eighth
  and top-route-sixth) and stopped in the top's ECO stage. The whole run
  takes about three hours on this machine when the ECO routes: the lane 33
  minutes, the top's placement 18, tree 8, route 38, each ECO pass 20 to 30
  minutes, and each sign-off run 6 (lane) and 22 minutes (top) at 8 to 12
  jobs.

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
