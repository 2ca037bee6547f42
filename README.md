# Tunduru-L1D

Tunduru-L1D is the vector L1 data cache of one compute unit: 32 KB, four ways, 128-byte lines, write-through without write allocate, kept coherent by the system directory's probes. It takes one 64-byte request per cycle and returns 64 bytes per cycle on a hit. This repository holds its RTL, testbench, protocol models, constraints and the flow that takes it flat to GDS in ASAP7 at 1.06 GHz with 13 SRAM macros (four tag, eight data and one merged-load macro).

![Routed layout](runs/layout-route.png)

The picture is the routed layout of run route-6 (signal wires on M2 to M7 without the power grid; the eight data macros along the north edge, the four tag macros and the merged-load macro in the band below).

## Targets and results

The figures come from run route-6, one `make signoff` from a clean checkout of commit 5c6eed8 with the RTL of b201767 (record "Clean rebuild and clock tree"), unless a row names another run. The RTL has changed since (see the list of changes after freeze below), and no layout of the current RTL has reached sign-off: run route-7, a clean-checkout `make signoff` of ed3fbf9, was stopped in global route (record "Closure of route-6's misses"). Sign-off figures are the `signoff` command's own, on extracted parasitics with 5% OCV and 10% on the macros. Every figure with an SRAM path or SRAM power rests on the typical-only macro views and is an estimate. The design is not signed off: the verdict of that run is SIGNOFF FAIL, on a stale pending row for the IR drop, which now passes, and on the record of figures kept from route-2, and its misses stand in `signoff/pending`.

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
| Full load sustained | a request every cycle but probes | 0.935, 0.928, 0.933 and 0.933 of 0.937 requests per cycle at 0, 10, 25 and 50% stores (current RTL, `workload` run, seed 1) | met |
| Cells | about 50,000 (limit 100,000) | 44,220 synthesized, 61,073 placed with scan, tree and repair (42,977 synthesized from the current RTL in route-7) | met |
| Outline at 52% | 3:2 | die 246.24 x 164.16 um, core 239.76 x 159.84 um, 52.0% at the floorplan, 58.8% routed | met |
| Pin sides, macro orientation, M7 reservation | as specified | `make check-floorplan` passes (33.3% of M7 tracks between straps reserved) | met |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | met |
| Scan | 16 chains | 15 chains on clk, one on hclk; `make check-scan` shifts all and captures three times on 168 counter and register flops of both clocks (route-6's database) | met |
| Reset | no unknown control output | `make check-reset-x` passes on the RTL and the synthesized netlist | met |
| Gate-level bench | every run | all 12 runs pass on the synthesized and the final netlist, from random starts and from all ones | met |
| Idle power | at most 15% of full load | 6.0% (1.84 of 30.44 mW standard-cell power, TT) | met |
| Quarter-load power | at most 40% of full load | 40.8% (12.43 mW) | open |
| Flops behind clock gates | at least 90% | 99.5% (12,576 of 12,643) | met |
| No SRAM enabled at idle | none | none of 26 enable pins | met |
| SLVT share | at most 25% | 1.4% of 60,752 standard cells | met |
| Static IR drop | 2.4% at full-load power | VSS 2.09% (14.6 mV), VDD 1.64% | met |
| Coverage, mutants | 90%; 85% and 70% | 99.2% of lines, 98.3% of branches; 90.0% and 90.0% (current RTL and bench) | met |

## What is closed and what is open

RTL freeze is declared at commit b201767. Its change gave the L2 request port's head pointer a copy for each group of output pins (design review LC-6), which route-2 called for: the single pointer drove all 626 output selects through five buffer levels. Bench, coverage (99.2% of lines, 98.2% of branches) and mutants (86.7% and 90.0%, the same six survivors) pass on it. At freeze the outline is a die of 246.24 x 164.16 um (40,423 um2) around a core of 239.76 x 159.84 um (38,323 um2). That is 52.0% utilization, measured at the floorplan as the synthesized standard-cell area with scan flops (7,459.6 um2) plus the 13 macros (12,453.1 um2) over the core area. A change after freeze needs a reason from a report, a review or a failing test. It goes into rtl/ directly, with that reason in its commit message and in the list below, and is followed by the bench, coverage, mutants and, where the pipeline or protocol changed, `make model`. The ECO mechanism is kept for a change that is asked for as an ECO, and none has been.

Changes after freeze:

| Commit | Change | Reason |
|---|---|---|
| f5caf45 | The L2 queue's read pointer and waiting flag have one copy for each group of 32 slot inputs (design review LC-13) | Route-6 missed setup into the 627-bit slot load by 86.7 ps at SS, 490 ps of it in the select's buffer tree |
| 7234891 to 37bbcc4 | Clock gates of their own for the request queue entries, the tag stage's valid bits and the pending-miss entry state, and the counter snapshot carried across only when a count changed (design review LC-7 to LC-9 and LC-11) | Route-6's power check: 40.8% at quarter load against 40% |
| 89b7bd6 | HREADYOUT is high in the register slave's reset, and no transfer is taken while the slave is in reset (LC-10) | AHB-Lite requires HREADYOUT high in reset |
| cc66c62 | Merged loads are replayed from the written data macros, and the fill registers are freed at the write (LC-12) | The `workload` run took 0.698 and 0.802 of 0.937 requests per cycle at 0% and 10% stores |
| 3c8f529 | The request queue entries are gated per group of about 32 flops instead of per entry (LC-14) | Route-7's setup repair at global route ended 211 ps short on the LC-11 entry gates' enables from `req_valid` |

Bench, coverage and mutants pass after these changes, and `make model` passes with the replay register and rule 12 in the pipeline model. The model's mutant that removes rule 12 is not caught (document "Protocol models"), so the rule rests on its argument and on the `races` case that reaches it.

Closed: the specification, interface, design review and protocol documents; the protocol models (`make model`); the RTL and testbench, coverage and mutants, with full load met at 0 to 50% stores and the replay change reviewed independently (design review LC-12); the constraints for func, shift and mbist; the flow from synthesis to GDS with scan, clock gates, the floorplan, the M1 to M9 grid with the M7 reservation, the clock tree, routing and fill; the own checks (floorplan and scan structure, reset, shares, bump points, four-state reset, scan shift and capture, power at three loads and the power report by corner, hand-off views), each seen to fail on its bad input; `make views`; one whole `make signoff` from a clean checkout (route-6); routing, DRC, LVS, equivalence, RTL match, crossings, gate-level runs and the static IR drop in sign-off of route-6.

Open: every sign-off miss of route-6 stands in `signoff/pending` with its figure, because the current RTL has not been through a whole layout. Route-6's misses were read to their causes (record "Closure of route-6's misses"): hold buffers placed on global-route estimates cost the slot load and the fill inputs 220 to 360 ps at SS, the output slots were spread over the die, registers hung up to 58 um from their leaf buffers on M2 and M3, and 7,187 of 11,087 hold buffers sat on scan paths. The fixes are in the flow (leaf reach of 15 um, chains stitched again along the leaves, hold repair that keeps 50 ps of setup slack, a placement region for the L2 request outputs, sizing of scan flops) and in the RTL (read pointer copies, finer clock gates). On route-6's placement they cut the hold buffers after global route from 11,087 to 5,228 and the setup miss at global route from -85.5 to -32.5 ps (trial t1). Route-7, the first run of the RTL with LC-7 to LC-13, showed a new miss: the request queue's entry gates (LC-11) take `req_valid` into their enables, and setup repair at global route ended 211 ps short there. The entries are now gated one leaf above each group of about 32 flops (LC-14), which has passed the bench, coverage and mutants but no layout yet. It was stopped in the incremental global route after hold repair, which had moved cells up to 22 um. The output region had kept the tree's and the repair's new cells out of the east strip, away from the slot registers, so it is now released after global placement. The quarter-load power ratio of the current RTL is estimated at about 34% from gate-level activity on the synthesized netlist and route-6's per-unit power, and has not been measured on a layout. The repair on the routed database (`flow/route_eco.tcl`) runs only with `ROUTE_ECO=1`: on route-6's database it read timing within 2 ps of sign-off and repaired slew and most hold, but its detailed route left 1,133 violations after the first pass, so it is not in `make signoff`. Five mutant survivors stand (3, 10, 22, 95, 97): three change nothing at the ports (a merge-slot bit constant with two rows per entry, one data-macro address bit inverted on every functional access, and a look-ahead term that needs two entries on one line), and two change only timing (the MBIST drain with a probe in T, and the walk's starvation term). The design review gives the reason for each. Mutants 91 (the D-stage store term of the L2 queue's room check) and 108 (the free-entry choice) are now caught by `races`.

`runs/signoff.csv` still holds route-2's figures, because no whole sign-off has run since route-6; `make signoff` now writes it with `--record`, and the record row was taken out of `signoff/pending`.

Each reset alone in mid-traffic is tested by `core_reset` and `fabric_reset`, and the first access after each release by `core_reset`, `random` and `fabric_reset`.

Limits of the own checks: the scan and reset simulations run without delays, the scan check captures on 168 flops of the event counters and the register slave only and learns each flop's storage polarity from its own reset capture, and the reset check covers power-on with idle inputs only, so a register without reset behind a known gate term can go unseen. The power check counts no glitches, its macro figures rest on typical views, and its SS and FF figures use the one extraction corner that the kit's rules give. The view check does not read back the GDS, the SPEF, the netlist with supplies or the SDC files, and the Liberty models carry the block's own derates.

## Using the repository

The test command is `.ci/run`, which runs `make ci`: the sign-off groups that need only the sources, beside them the flow through placement, and then beside each other its reports and checks, the early sign-off of the placed database and the own checks that run on it with their bad inputs. Run one after another these steps took 1,776 s on 8 cores (clean checkout of df8c6cd).

`make signoff` builds the layout to GDS on 14 threads, the views, runs the own checks and the whole `signoff` command beside them, and writes each step's result and time to `build/signoff/steps-base.log`. With `LAYOUT=keep` it takes the layout already built. Route-6, one `make signoff` from a clean checkout of 5c6eed8 into an empty build folder, took 12,016 s (3 h 20 min) on this machine: 10,257 s for the layout and 1,759 s for the views, own checks and sign-off beside each other (runs/reports/route-6-steps.txt).

Other targets: `synth`, `floorplan`, `place`, `cts`, `route`, `final`, `views`, `report-place`, `picture-final`, `power-report` (routed power at idle, quarter and full load at TT, SS and FF, with clock tree, registers, logic and macros apart), `do-route-eco` (the repair on the routed database, opt-in with `ROUTE_ECO=1`), and the checks `check-floorplan`, `check-shares`, `check-resets`, `check-power-sources`, `check-reset-x`, `check-scan`, `check-power`, `check-views`, each with a `-bad` form that must see the check fail, as do `power-report-bad` and `check-route-eco-bad`.

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS signs the design off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, Python 3, and rumur for `make model`. `build/` is a scratch folder and can be a link to a cache.

The documents in doc/ are the specification, the interface, the integration notes, the design review, the protocol models and the hand-off views. The run table and the run records are in runs/.
