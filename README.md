# Tunduru-L1D

Tunduru-L1D is the vector L1 data cache of one compute unit: 32 KB, four ways, 128-byte lines, write-through without write allocate, kept coherent by the system directory's probes. It takes one 64-byte request per cycle and returns 64 bytes per cycle on a hit. This repository holds its RTL, testbench, protocol models, constraints and the flow that takes it flat to GDS in ASAP7 at 1.06 GHz with 13 SRAM macros (four tag, eight data and one merged-load macro).

![Routed layout](runs/layout-route.png)

The picture is the routed layout of run route-6 (signal wires on M2 to M7 without the power grid; the eight data macros along the north edge, the four tag macros and the merged-load macro in the band below).

## Targets and results

The figures come from run route-6, one `make signoff` from a clean checkout of commit 5c6eed8 (record "Clean rebuild and clock tree"). Sign-off figures are the `signoff` command's own, on extracted parasitics with 5% OCV and 10% on the macros. Every figure with an SRAM path or SRAM power rests on the typical-only macro views and is an estimate. The design is not signed off: the verdict of that run is SIGNOFF FAIL, on a stale pending row for the IR drop, which now passes, and on the record of figures kept from route-2, and its misses stand in `signoff/pending`.

| Target | Specification | Measured (run route-6) | Status |
|---|---|---|---|
| Core clock, setup at SS | 0.943 ns, slack >= 0 | -86.7 ps into the L2 queue's output slots (152 endpoints), -44.4 ps on `l2req_wdata` outputs (72); +44.3 ps at TT, +81.1 ps at FF | open |
| Hold | slack >= 0 at every corner | -11.9 ps at FF (2 endpoints, a bank output into the return register), -5.0 ps at SS (2, `l2fill_id` into the fill unit), -3.1 ps at TT | open |
| Fabric clock and scan shift | 2.5 ns, 10 ns | met in every mode (shift setup +5.58 ns at SS) | met |
| Port registers near the mean clock arrival | within 47.15 ps | 94.0 ps at SS, 285 of 5,039 port registers beyond (414 at FF) | open |
| Clock pin slew at TT | at most 60 ps | 285.8 ps, 58 of 12,643 pins over | open |
| Slew, capacitance | Liberty's limits | 61 pins above 320 ps at SS, 56 at TT, 71 at FF (worst 396 ps, on the scan enable tree and one cloned gate) | open |
| Constraints, exceptions | as specified, each with a reason | sdc, constrained and exceptions pass in func, shift and mbist | met |
| Hit return bandwidth | 67.8 GB/s | 67.9 GB/s | met |
| Full load sustained | a request every cycle but probes | 0.927 of 0.937 requests per cycle at 25% stores (RTL) | met at this mix |
| Cells | about 50,000 (limit 100,000) | 44,233 synthesized, 61,073 placed with taps, scan, tree and repair | met |
| Outline at 52% | 3:2 | die 246.24 x 164.16 um, core 239.76 x 159.84 um, 52.0% at the floorplan, 58.8% routed | met |
| Pin sides, macro orientation, M7 reservation | as specified | `make check-floorplan` passes (33.3% of M7 tracks between straps reserved) | met |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | met |
| Scan | 16 chains | 15 chains on clk, one on hclk; `make check-scan` shifts all | met |
| Reset | no unknown control output | `make check-reset-x` passes on the RTL and the synthesized netlist | met |
| Gate-level bench | every run | all 12 runs pass on the synthesized and the final netlist, from random starts and from all ones | met |
| Idle power | at most 15% of full load | 6.0% (1.84 of 30.44 mW standard-cell power, TT) | met |
| Quarter-load power | at most 40% of full load | 40.8% (12.43 mW) | open |
| Flops behind clock gates | at least 90% | 99.5% (12,576 of 12,643) | met |
| No SRAM enabled at idle | none | none of 26 enable pins | met |
| SLVT share | at most 25% | 1.4% of 60,752 standard cells | met |
| Static IR drop | 2.4% at full-load power | VSS 2.09% (14.6 mV), VDD 1.64% | met |
| Coverage, mutants | 90%; 85% and 70% | 99.2% of lines, 98.2% of branches; 86.7% and 90.0% | met |

## What is closed and what is open

RTL freeze is declared at commit b201767. Its change gave the L2 request port's head pointer a copy for each group of output pins (design review LC-6), which route-2 called for: the single pointer drove all 626 output selects through five buffer levels. Bench, coverage (99.2% of lines, 98.2% of branches) and mutants (86.7% and 90.0%, the same six survivors) pass on it. At freeze the outline is a die of 246.24 x 164.16 um (40,423 um2) around a core of 239.76 x 159.84 um (38,323 um2). That is 52.0% utilization, measured at the floorplan as the synthesized standard-cell area with scan flops (7,459.6 um2) plus the 13 macros (12,453.1 um2) over the core area. A later RTL change, such as finer clock gating for the quarter-load ratio, goes in as an ECO, as a patch in eco/ that make applies to a copy.

Closed: the specification, interface, design review and protocol documents; the protocol models (`make model`); the RTL and testbench, coverage and mutants; the constraints for func, shift and mbist; the flow from synthesis to GDS with scan, clock gates, the floorplan, the M1 to M9 grid with the M7 reservation, the clock tree, routing and fill; the own checks (floorplan and scan structure, reset, shares, bump points, four-state reset, scan shift, power at three loads, hand-off views), each seen to fail on its bad input; `make views`; one whole `make signoff` from a clean checkout (route-6); routing, DRC, LVS, equivalence, RTL match, crossings, gate-level runs and the static IR drop in sign-off.

Open: setup into the L2 queue's output slots and on the `l2req_wdata` outputs at SS, hold on two paths at each corner, the port-register window, clock pin slew, slew on 61 pins and the quarter-load power ratio, each with its figure above and a row in `signoff/pending`. The record of sign-off figures in `runs/signoff.csv` is still route-2's and is written again by the next whole run with `--record`. Route-6's clock tree left 285 port registers beyond the window at SS and 58 leaf pins above 60 ps of slew, so the tree settings of trial c2 did not carry over from the placement estimates to the routed wires. A repair stage on the routed database (`flow/route_eco.tcl`) is written but not part of the flow: its first half ran on route-2's database, its detailed route has not been run to the end. Six mutant survivors stand: three show nothing at the ports (a merge-slot bit that is constant with two rows per entry, one data-macro address bit inverted on every functional access, and a clock gate's test enable stuck on, which costs only power), and three still need a better test (a probe in T when the MBIST drain completes, the rows-full look-ahead for a merge in D, and the free-entry choice two cycles behind an allocation). Full-load throughput when stores are rare (77% at 0% stores, 32-entry build) and the idle power of the register slave's continuous snapshot are not yet measured on this build.

Limits of the own checks: the scan and reset simulations run without delays, the scan check tests shift only (no capture cycle), and the reset check covers power-on with idle inputs only, so a register without reset behind a known gate term can go unseen. The power check counts no glitches, and its macro figures rest on typical views. The view check does not read back the GDS, the SPEF, the netlist with supplies or the SDC files, and the Liberty models carry the block's own derates.

## Using the repository

The test command is `.ci/run`, which runs `make ci` (about 30 minutes on 8 cores from a clean checkout): the sign-off groups that need only the sources, the flow through placement with its reports and checks, the early sign-off of the placed database, and the own checks that run on it with their bad inputs.

`make signoff` builds the layout to GDS on 14 threads, the views, runs the own checks and the whole `signoff` command beside them, and writes each step's result and time to `build/signoff/steps-base.log`. With `LAYOUT=keep` it takes the layout already built. Route-6, one `make signoff` from a clean checkout of 5c6eed8 into an empty build folder, took 12,016 s (3 h 20 min) on this machine: 10,257 s for the layout and 1,759 s for the views, own checks and sign-off beside each other (runs/reports/route-6-steps.txt).

Other targets: `synth`, `floorplan`, `place`, `cts`, `route`, `final`, `views`, `report-place`, `picture-final`, and the checks `check-floorplan`, `check-shares`, `check-resets`, `check-power-sources`, `check-reset-x`, `check-scan`, `check-power`, `check-views`, each with a `-bad` form that must see the check fail.

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS signs the design off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, Python 3, and rumur for `make model`. `build/` is a scratch folder and can be a link to a cache.

The documents in doc/ are the specification, the interface, the integration notes, the design review, the protocol models and the hand-off views. The run table and the run records are in runs/.
