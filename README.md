# Taaffeite-AVG

Taaffeite-AVG is the phase-cycled echo averager of a pulsed EPR spectrometer's
digitizer ASIC. It takes the eight sub-converter streams of a 9 GS/s
time-interleaved converter, mixes them to baseband with a one-octant NCO,
decimates them by 8 in a polyphase filter and accumulates phase-cycled shots
into four result slots held in sixteen 256 x 64 SRAMs, which stream out to a
DMA engine. It is built in ASAP7 at a 1.125 GHz core clock as eight copies of
a hardened lane partition (`avg_lane`) under a top level (`avg_top`).

![Placed top level](runs/trial-netlist/avg_top_place.png)

**Status: not signed off.** Both levels are synthesized and placed at the
specification's clock with setup met at SS, and the bench, coverage and
mutants pass. The lane has a first clock tree, routing and GDS, with misses
listed in its run record. The top's clock tree and routing and the whole
sign-off runs are open, so no figure below is a sign-off figure.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | 1000 points per kilocycle | 1000 | bench, workload run |
| Bench runs | 12 pass | 12 pass, 15.5 s of simulation | bench |
| Coverage, lines and branches | 90%, 90% | 99.75%, 99.49% | bench |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (second draw 27, 18) | bench |
| Accumulate loop model | no error | no error, 4,680,312 states | `make model` |
| Lane cells, LANE_TAPS = 5 | about 24,000 | 24,933 synthesized | trial-netlist |
| Top's own cells | about 14,000 | 39,150 synthesized (over the estimate) | trial-netlist |
| Lane setup WNS at SS, placed | no worse than -44 ps | +0.6 ps | lane-5taps |
| Top setup WNS at SS, placed | no worse than -44 ps | +1.2 ps | top-unmerged |
| Lane utilization | 58% routed | 51.9% placed | lane-5taps |
| Top channels | 12 um at most | 12.00 um | top-unmerged |
| SLVT share | 28% at most | lane 0.2%, top 2.9%, placed | lane-5taps, top-unmerged |
| Lane capture spread | 40 ps | 20 to 35 ps, placed data only | checks on lane-5taps |
| Lane routed, setup and hold | no negative slack | -6.9 ps at SS, +7.4 ps at FF | lane-route-first |
| Lane core_clk tree | 190 ps, 20 ps (plan's share) | 142 to 183 ps, 25.4 ps skew | lane-route-first |
| core_clk insertion, skew, flat | 595 ps, 100 ps | not measured: the top has no tree yet | |
| Static IR drop | 1% lane, 2% top | not measured | |
| Sign-off at both levels | SIGNOFF PASS | not run | |

The run names refer to [runs/runs.rst](runs/runs.rst). Figures from placed
databases use estimated parasitics and ideal clocks. The SRAM has a typical
view only, so every figure that times it is an estimate with a 10% derate.

The placed figures come from the RTL and flow of commit a98b841, the lane's
routed figures from commit d109d27, and the bench figures from commit
467b461. RTL freeze has not been declared.

## Open items

- The top's clock tree, routing and GDS, and the flat insertion, skew and
  capture-spread figures on routed data.
- The lane's skew (25.4 ps against 20 ps), its one setup miss of 6.9 ps, a
  buffer tree for `scan_en`, shift-mode hold on the rx inputs, DRC and LVS.
- The whole sign-off runs of both levels, and `make signoff`.
- Five survivors of a second mutant draw (`--seed 2`), listed in
  [the trial netlist record](runs/trial-netlist.rst).
- The top's own logic is 39,150 cells against an estimate of 14,000, and the
  die is 227.4 um tall against the plan's 195 um.

## Using it

The repository builds from its own checkout with the tools below.

| Command | What it does |
|---|---|
| `make test` | the CI run: lock, design, bench, coverage and mutants; the lane through global placement; early sign-off of both levels; the placed-design checks |
| `make model` | the Murphi model of the accumulate loop, outside CI (under five minutes) |
| `make lane-place`, `make top-place` | a level through placement, a database per stage under build/LEVEL/ |
| `make lane-cts`, `make lane-views` | the lane's clock tree and its abstract and timing views for the top |
| `make lane-route`, `make lane-final` | the lane's routing, fill and GDS |
| `make placed-check-top` | the placed checks on the top |
| `make checks` | the project's own checks of what sign-off does not measure (`CHECKS_STAGE=place` for placed data) |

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
| doc/ | the plan, the interface specification and the design review |
| runs/ | the table of runs and a record of each run that decided something |
