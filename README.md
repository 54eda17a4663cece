# Taaffeite-AVG

Taaffeite-AVG is the phase-cycled echo averager of a pulsed EPR spectrometer's
digitizer ASIC. It takes the eight sub-converter streams of a 9 GS/s
time-interleaved converter, mixes them to baseband with a one-octant NCO,
decimates them by 8 in a polyphase filter and accumulates phase-cycled shots
into four result slots held in sixteen 256 x 64 SRAMs, which stream out to a
DMA engine. It is built in ASAP7 at a 1.125 GHz core clock as eight copies of
a hardened lane partition (`avg_lane`) under a top level (`avg_top`).

![Routed top level](runs/top-route-third/avg_top_final.png)

**Status: not signed off.** The lane is signed off: its seventh pass, on the
58% outline and with its ECO in both modes, gave SIGNOFF PASS in both modes
at SS, TT and FF, and its figures are recorded (run lane-route-seventh). The
top's last whole sign-off run (run top-route-third, on data built in a
second checkout without the ECO stage) failed on setup (-44.0 ps at SS in a
bank's saturating add, and -4.4 ps on `dma_valid`), 5 slew misses, three
unbuffered `scan_out` ports and 112 n-wells without a tap in the row of
converter port buffers. The flow now buffers the chain outputs, fills the
port buffers' row, and clocks the banks' result registers 40 ps late. Two
builds of the top in the project's own build folder (runs top-route-fourth
and top-route-fifth) placed it and built its clock trees, and stopped in
the route stage at -106.5 and -92.0 ps of setup on the global routes, short
of the 50 ps from which detailed routing starts: the band above the lanes
is full, so a third of `u_sum`'s registers and each bank's add, whose
cells no fence holds, stand in the strip above the SRAMs. No top has been
routed with these changes. RTL freeze is declared at commit a98b841 (see
the plan's section on RTL freeze), and the readout's restructure after it
rests on the setup report of run top-route-second.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | 1000 points per kilocycle | 1000 | bench, workload run |
| Bench runs | 12 pass | 12 pass on RTL; the gate-level runs pass at both levels, rx_late_stop at the top included | bench, lane-route-seventh, top-route-third |
| Coverage, lines and branches | 90%, 90% | 99.75%, 99.49% | bench |
| Mutants caught, top (all, control) | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (the survivor cannot change a port, see the plan) | bench |
| Mutants caught, lane's own draw | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | lane-route-fourth |
| Accumulate loop model | no error | no error, 4,680,312 states | `make model` |
| Lane cells, LANE_TAPS = 5 | about 24,000 | 24,691 synthesized, 25,188 routed | lane-route-seventh |
| Top's own cells | 40,000 | 39,316 synthesized, 46,077 after the clock trees, 46,865 routed | top-route-third |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (setup +1.5 ps at SS, hold +11.8 ps at FF, 14.73 mW) | lane-route-seventh |
| Top setup and hold, sign-off | no negative slack | setup -44.0 ps at SS (73 endpoints, a bank's saturating add) and -4.4 ps on `dma_valid`; hold +0.6 ps in both modes (open) | top-route-third |
| Top slew, sign-off | Liberty's limits | 5 pins over at SS, worst 0.375 ns against 0.32 ns (open) | top-route-third |
| Top router markers | 0 | 0, after seven passes (1 h 42 min on 14 threads) | top-route-third |
| Top setup on the global routes, before detailed routing | within 50 ps of met | -92.0 ps after repair (open) | top-route-fifth |
| Lane capture flops to rx registers' mean | 44.4 ps | 42.6 ps | lane-route-fifth |
| Lane DRC, LVS, power, IR drop | pass | pass (14.73 mW) | lane-route-seventh |
| Lane core_clk insertion | 190 ps | 125.2 ps mean at SS (the views' register mean) | lane-route-seventh |
| Lane utilization | 58% routed (57 to 59%) | 58.3% (3,484.5 of 5,974.2 um2, sign-off's areas); die 6,370.1 um2 against its 6,470 um2 goal | lane-route-seventh |
| Lane hold inside the lane, for flat timing | 5 ps | +11.8 ps at FF, the worst of both modes | lane-route-seventh |
| Top regions' density after the tree | 55% | band 48.8 to 54.0%, strip 40.4 to 51.3%, channels 51.9 to 61.9%, 4 of 8 over (open) | top-route-fifth |
| Top die | 89,000 um2 | 88,479 um2 (399.744 x 221.34 um) | top-route-third |
| Top channels | 12 um at most | 12.00 um routed | `make checks` on top-route-second |
| SLVT share | 28% at most | lane 1.4% of 24,471 cells, top 7.4% of 44,760 | `make checks` on top-route-second |
| Scan shift, every chain | shifts intact | 9 of 9 chains shift intact (8 top chains of 3,187 to 3,188 cycles, the lane's of 1,839), routed netlists | `make checks` on top-route-third |
| Four-state reset run | no unknown control output | 14 of 14 | `make checks-reset` |
| Lane capture spread | 40 ps | at most 0.9 ps at SS and FF, every lane instance, flat; capture setup at least 251.4 ps and hold 222.9 ps | `make checks` on top-route-third |
| core_clk insertion, skew, flat | 595 ps, 100 ps | insertion at most 399.8 ps over 23,539 sinks; spread 106.9 ps (open) | `make checks` on top-route-third |
| Static IR drop | 1% lane, 2% top | lane 0.37%; top 1.15% on VDD, 1.03% on VSS, lanes included | lane-route-fourth, top-route-third (sign-off's ir check) |
| Sign-off at both levels | SIGNOFF PASS | lane SIGNOFF PASS; top SIGNOFF FAIL | lane-route-seventh, top-route-third |

The run names refer to [runs/runs.rst](runs/runs.rst). The SRAM has a
typical view only, so every figure that times it is an estimate with a 10%
derate.

## Open items

- The top is not signed off. Run top-route-third, its last whole sign-off
  run, on data built in a second checkout, failed on:
  - setup: -44.0 ps at SS in bank 2's A stage, a 32-bit saturating add of
    about 760 ps of SLVT logic, 73 endpoints in all, and -4.4 ps on the
    output `dma_valid`. The ECO stage was not run on that database.
  - slew: 5 pins over the limit at SS, worst 0.375 ns.
  - port buffers: `scan_out[0]`, `scan_out[1]` and `scan_out[7]` meet logic
    with no buffer. The clock stage now buffers every chain output that
    the scan reorder wires to its port (runs top-route-fourth and
    top-route-fifth); sign-off has not yet judged it.
  - LVS wells: the blockages over the row of 112 converter port buffers
    kept the final fill out of it. The final stage now removes every
    blockage before the fill; sign-off has not yet judged it on a top.
  - levels: its lane GDS was the one from before the lane's seventh-pass ECO.
    A top built in the project's own build folder reads the lane's
    signed-off GDS.
- The top's placement does not reach detailed routing (runs
  top-route-fourth and top-route-fifth, -106.5 and -92.0 ps after repair
  on the global routes). The band above the lanes is full: 818 of
  `u_align`'s registers, 185 of `u_sum`'s and the point capture stand in
  the strip above the SRAMs, so the point path crosses the SRAM row twice,
  and each bank's add, whose cells synthesis names by number and no fence
  held, was placed up to 70 um from its bank. The placement now puts each
  bank's own logic in its fence: on a trial placement (run
  top-place-fourth) the A stage's worst path went from -20.9 to -1.1 ps,
  and `u_sum` became the worst, at -76.2 ps on the global routes after
  repair against -92.0 ps. Fencing the point path as well
  moved the worst path to the scheduler (-99.5 ps), and every fence is wide
  for its cells, since the placer counts the converter buffer row's
  blockages into each. A band 3.78 um taller with a strip as much shorter
  read -295.3 ps after placement and was dropped.
- The lanes' `scan_out` reaches the next top register through a lane view
  that times it from `rx_fclk`, which shift mode holds idle, so those eight
  links have no shift-mode launch at the top. The functional mode bounds
  them to one period. The lane's chain should end on a `core_clk` register.
- The channels between the SRAMs read 51.9 to 61.9% after the clock trees
  (4 of 8 over 55%), the band 48.8 to 54.0% and the strip 40.4 to 51.3%
  (run top-route-fifth).
- Flat timing (run top-route-third): shift-mode hold -10.8 ps at SS and
  -19.3 ps at FF on the converter inputs into the lanes' capture flops,
  whose leaf is clocked about 26 ps after the top registers' mean, from
  which the shift constraints count the inputs' minimum delay of 0; the
  locked limits set that minimum for every shift-mode port. Flat clock
  spread 106.9 ps against 100 ps, from lane[4]'s register block to
  `u_align.lane[7]`, of which the 5% derates make about 50 ps.
- runs/signoff.csv holds the lane's figures of run lane-route-seventh and
  the top's of run top-route-second.
- `make signoff` has not yet been run from a clean checkout.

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
