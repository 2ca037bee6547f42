# Tunduru-L1D

Tunduru-L1D is the vector L1 data cache of one compute unit: 32 KB, four ways, 128-byte lines, write-through without write allocate, kept coherent by the system directory's probes. It takes one 64-byte request per cycle and returns 64 bytes per cycle on a hit. This repository holds its RTL, testbench, protocol models, constraints and the flow that takes it flat to GDS in ASAP7 at 1.06 GHz with 13 SRAM macros (four tag, eight data and one merged-load macro).

![Routed layout](runs/layout-route.png)

The picture is the routed layout of run route-8 (signal wires on M2 to M7 without the power grid; the eight data macros along the north edge, the four tag macros and the merged-load macro in the band below).

## Targets and results

The figures come from run route-8, one `make signoff` from a clean checkout of commit 167e815 into an empty build folder with an empty HOME (record "Run route-8"), unless a row names another run. Sign-off figures are the `signoff` command's own, on extracted parasitics with 5% OCV and 10% on the macros. Every figure with an SRAM path or SRAM power rests on the typical-only macro views and is an estimate. The design is not signed off: route-8's verdict is SIGNOFF FAIL. Besides the open timing, clock and slew items, its final netlist is wrong in two buffer inputs, which the scan stitching after the clock tree had moved (fixed in 333ee32, not yet laid out), so equivalence, the RTL match and the gate-level runs fail, and power and IR drop could not be measured on it. No release has been made. Route-9, a clean-checkout `make signoff` of 7b44315 meant as the release run, was still in detailed route when its session had to land, so it has stage figures only (record "Run route-9 and trial t6"). Route-10, the same from a clean checkout of a3be89a with the same design and flow and the machine to itself, was in detailed route's sixth pass with 11 violations left when this commit was made (record "Run route-10").

| Target | Specification | Measured (run route-8) | Status |
|---|---|---|---|
| Core clock, setup at SS | 0.943 ns, slack >= 0 | -85.8 ps on input paths through hold cells (worst `req_addr[37]` into a request queue entry, 142 endpoints); +101.6 ps at TT, +167.1 ps at FF | open |
| Hold | slack >= 0 at every corner | -11.0 ps at SS (`l2fill_valid` into the fill unit, 1 endpoint), -7.9 ps at FF (7 scan inputs in the L2 queue), +1.9 ps at TT | open |
| Fabric clock and scan shift | 2.5 ns, 10 ns | met in every mode (shift setup +5.51 ns at SS) | met |
| Port registers near the mean clock arrival | within 47.15 ps | 82.3 ps at FF (322 of 5,039 beyond), 70.5 ps at SS (466), 74.3 ps at TT (385) | open |
| Clock pin slew at TT | at most 60 ps | 33.9 ps | met |
| Slew, capacitance | Liberty's limits | 59 pins above 320 ps at SS, 53 at TT, 61 at FF (worst 380.7 ps at SS, inputs of leaf clock buffers) | open |
| Constraints, exceptions | as specified, each with a reason | sdc, constrained and exceptions pass in func, shift and mbist | met |
| Equivalence, RTL match, gate-level runs | pass | fail: 12 L2 queue registers take bits 11 and 13 from the wrong flops (scan stitching fault, fixed in 333ee32); the synthesized netlist passes every gate-level run | open |
| Hit return bandwidth | 67.8 GB/s | 67.9 GB/s | met |
| Full load sustained | a request every cycle but probes | 0.935, 0.928, 0.933 and 0.933 of 0.937 requests per cycle at 0, 10, 25 and 50% stores (`workload` run on the RTL, seed 1) | met |
| Cells | about 50,000 (limit 100,000) | 42,811 synthesized, 57,094 placed with scan, tree and repair | met |
| Outline at 52% | 3:2, at most 40,423 um2 | die 245.43 x 163.62 um (40,157 um2), core 238.95 x 159.30 um; 58.2% routed | met |
| Pin sides, macro orientation, M7 reservation | as specified | `make check-floorplan` passes (33.3% of M7 tracks between straps reserved) | met |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | met |
| Scan | 16 chains | 15 chains on clk, one on hclk; `make check-scan` shifts all and captures three times on 168 counter and register flops of both clocks | met |
| Reset | no unknown control output | `make check-reset-x` passes on the RTL and the synthesized netlist | met |
| Idle power | at most 15% of full load | 5.8% (1.79 of 31.02 mW standard-cell power, TT) on route-8's layout with its netlist corrected in two buffer inputs (estimate; runs/reports/route-8-power.txt) | met (estimate) |
| Quarter-load power | at most 40% of full load | 36.2% (11.23 mW) on the same corrected netlist; 40.8% in route-6, before the finer clock gates LC-7 to LC-11 | met (estimate) |
| Flops behind clock gates | at least 90% | 99.5% (12,684 of 12,751) | met |
| No SRAM enabled at idle | none | none of 26 enable pins, on the same corrected netlist | met |
| SLVT share | at most 25% | 0.7% of 56,772 standard cells | met |
| Static IR drop | 2.4% at full-load power | not measured on route-8; VSS 2.09%, VDD 1.64% in route-6 | open |
| Coverage, mutants | 90%; 85% and 70% | 99.2% of lines, 98.3% of branches; 90.0% and 95.0% (`signoff run --only bench,coverage,mutants` on 0caac98) | met |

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

Closed: the specification, interface, design review and protocol documents; the protocol models (`make model`); the RTL and testbench, coverage and mutants, with full load met at 0 to 50% stores and the replay change reviewed independently (design review LC-12); the constraints for func, shift and mbist; the flow from synthesis to GDS with scan, clock gates, the floorplan, the M1 to M9 grid with the M7 reservation, the clock tree, routing and fill; the own checks (floorplan and scan structure, scan stitching, reset, shares, bump points, four-state reset, scan shift and capture, power at three loads and the power report by corner, hand-off views), each seen to fail on its bad input; `make views`; whole `make signoff` runs from a clean checkout (route-6, route-8); in route-8 routing, DRC, LVS, crossings, the placement, macro and grid checks, and clock pin slew.

Open, from route-8 (record "Run route-8"):

- The final netlist of route-8 is wrong in two buffer inputs. The stitching of the scan chains along the clock leaves moved the input of the buffer between a chain's last flop and its scan output, and in two chains that buffer also fed L2 queue data registers. Sign-off's equivalence check found it; the stitching now stops at the first shared net and checks that no functional pin changed its driver (333ee32, `make check-scan-order`, in CI). Route-9 carries the fix and stopped in detailed route, so no finished layout has it yet.
- Setup at SS misses by 85.8 ps on input paths, where hold cells placed at the tree step and at global route take up to 416 ps (input ports have a minimum delay of 0 from the mean clock arrival). The slot-load miss of route-6 is gone, and TT and FF gained 57 and 86 ps.
- Hold misses by 11.0 ps at SS (1 endpoint) and 7.9 ps at FF (7 endpoints). The repair on the routed database, meant for them, is not in the flow: its detailed route's first pass visits the whole die, and its first two passes on route-6's database took 37 and 32 minutes and left 933 violations.
- The port-register window misses at every corner (82.3 ps at FF against 47.15 ps), and 59 pins at SS miss the slew limit, now on inputs of leaf clock buffers. Read on route-9's stage databases, the window is set at global route: whole gated branches balanced on placement estimates land up to 58 ps (route-9) and 68 ps (trial t6) from the mean at global route, and route-9's clock spread at SS doubles from 114 ps after the tree to 219 ps. The return register's branch, whose 512 flops span the die, has trunk nets of 117 and 125 um whose far leaves come 98 ps after the near ones on placement estimates. Balancing the branches again on global-route parasitics has not been run.
- Sign-off's power and IR drop did not run on route-8. The project's power check, run on route-8's layout with the two buffer inputs reconnected in the netlist only, gives 5.8% at idle and 36.2% at quarter load (TT, standard cells), with the bench windows passing on that netlist; these are estimates until a layout with the fix is signed off. IR drop stands at route-6's.
- Four mutant survivors stand (3, 10, 22, 95). Three change nothing at the ports (a merge-slot bit constant with two rows per entry, one data-macro address bit inverted on every functional access, and a look-ahead term that needs two entries on one line). The fourth (22, the MBIST drain ending with a probe in T) moves only the start of the March, for which the documents give no cycle count, and its directed test in `mbist` shows every outcome the interface defines unchanged. Mutant 97 (the walk's starvation term) is now caught by a directed test in `fills`, which holds an install with stores and probes to its set in every cycle (0caac98). The design review gives the reason for each. A survivor of an earlier draw, a clock gate's test enable held on in functional mode, has its directed test in `make power-se-stuck`: on the request queue's unit gate the bench passes and idle power rises from 5.8% to 8.7% of full load, within the limit, so it is equivalent at the ports (design review, Mutant survivors).

Attempts per class so far: setup 3 (flow fixes of trials t1 and t3, read pointer copies and finer gates in the RTL, route-8), hold 3 (routed repair, setup margin at global route, setup margin at the tree in trial t5, which changed nothing), clocks 3 (the leaf reach, and the output region released after global placement so that the leaf step leaves no register beyond reach, which together met the clock pin slew in route-8 and left the port window open; trunk bounds and leaf balancing in trial t6, which brought the port registers within -19.3 to +35.8 ps of the mean at SS on placement estimates but spread to -42.3 to +79.3 ps at global route, and are now in the flow but off), slew 3 (the third is trial t6's trunk bounds: 26 pins over 320 ps at global route against route-9's 77, but 634 to 638 ps on three leaf buffers that its leaf pass moved back onto a long trunk net), power 2 (finer clock gates, measured at 36.2% on route-8's corrected netlist). Setup and hold at SS and FF are now limited by the same thing: input ports have a minimum delay of 0 from the mean clock arrival, and the input registers whose clocks come later than the mean need delay cells at FF that cost two to three times as much at SS. Bringing those registers' clocks to the mean (the port window) is what both wait for.

`runs/signoff.csv` holds route-8's figures, written by its `make signoff` with `--record`, and `signoff/pending` lists route-8's misses.

Each reset alone in mid-traffic is tested by `core_reset` and `fabric_reset`, and the first access after each release by `core_reset`, `random` and `fabric_reset`.

Limits of the own checks: the scan and reset simulations run without delays, the scan check captures on 168 flops of the event counters and the register slave only and learns each flop's storage polarity from its own reset capture, and the reset check covers power-on with idle inputs only, so a register without reset behind a known gate term can go unseen. The power check counts no glitches, its macro figures rest on typical views, and its SS and FF figures use the one extraction corner that the kit's rules give. The view check does not read back the GDS, the SPEF, the netlist with supplies or the SDC files, and the Liberty models carry the block's own derates.

## Using the repository

The test command is `.ci/run`, which runs `make ci`: the sign-off groups that need only the sources, beside them the flow through placement, and then beside each other its reports and checks, the early sign-off of the placed database and the own checks that run on it with their bad inputs. Run one after another these steps took 1,776 s on 8 cores (clean checkout of df8c6cd). Side by side they took 1,593 s (26.5 minutes) on 8 cores from a clean checkout of 300df0a with an empty HOME and no other job on the machine, including the scan stitching check added in 333ee32, and the CI service's run of 7b44315 took 916 s, within the 20 minutes that CI aims at. The flow through placement is most of it (about 16 minutes on this machine).

`make signoff` builds the layout to GDS on 14 threads, the views, runs the own checks and the whole `signoff` command beside them, and writes each step's result and time to `build/signoff/steps-base.log`. With `LAYOUT=keep` it takes the layout already built. Route-8, one `make signoff` from a clean checkout of 167e815 into an empty build folder, took 14,722 s (4 h 5 min) on this machine: 13,007 s for the layout, 1 h 56 min of it in detailed route, and 1,715 s for the views, own checks and sign-off beside each other (runs/reports/route-8-steps.txt).

Other targets: `synth`, `floorplan`, `place`, `cts`, `route`, `final`, `views`, `report-place`, `picture-final`, `power-report` (routed power at idle, quarter and full load at TT, SS and FF, with clock tree, registers, logic and macros apart), `do-route-eco` (the repair on the routed database, opt-in with `ROUTE_ECO=1`), `power-se-stuck` (the power check with one clock gate's test enable held on), and the checks `check-floorplan`, `check-shares`, `check-resets`, `check-power-sources`, `check-reset-x`, `check-scan`, `check-power`, `check-views`, `check-scan-order`, each with a `-bad` form that must see the check fail, as do `power-report-bad` and `check-route-eco-bad`.

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS signs the design off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, Python 3, and rumur for `make model`. `build/` is a scratch folder and can be a link to a cache.

The documents in doc/ are the specification, the interface, the integration notes, the design review, the protocol models and the hand-off views. The run table and the run records are in runs/.
