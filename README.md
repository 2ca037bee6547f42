# Tunduru-L1D

Tunduru-L1D is the vector L1 data cache of one compute unit: 32 KB, four ways, 128-byte lines, write-through without write allocate, kept coherent by the system directory's probes. It takes one 64-byte request per cycle and returns 64 bytes per cycle on a hit. This repository holds its RTL, testbench, protocol models, constraints and the flow that takes it flat to GDS in ASAP7 at 1.06 GHz with 13 SRAM macros (four tag, eight data and one merged-load macro).

![Routed layout](runs/layout-route.png)

The picture is the routed layout of run route-18 of release 1.2 (signal wires on M2 to M7 without the power grid; the eight data macros along the north edge, the four tag macros and the merged-load macro in the band below).

## Targets and results

The figures below come from run route-18 (record "Run route-16", section Route-18): `make signoff` in a fresh clone of 1d4505f with an empty build folder and an empty HOME, on a 15-core machine with the layout on 14 threads, 12,576 s in all. Before its sign-off began, the clone was moved to 07e03f3, whose only change outside documents is the emptied `signoff/pending`, which no layout stage reads. It carries the fixes for the MBIST status after a start, the victim choice (in the form of 9bb1af3) and the reset overlap (a new input `por_n`), the bumps on one 50 um array with IR judged at SS, a third of all M7 tracks reserved, and the repair stage's route in sessions of its own (1d4505f). Sign-off figures are the `signoff` command's own, on extracted parasitics with 5% OCV and 10% on the macros. Every figure with an SRAM path or SRAM power rests on the typical-only macro views and is an estimate. Route-18's verdict is **SIGNOFF PASS** (27 groups), and `signoff run --release` on its build gave SIGNOFF PASS with 28 groups passing, 1,334 s (runs/reports/route-18-release.txt). **Release 1.2 is commit 07e03f3 with run route-18**; its RTL is that of 9bb1af3. Release 1.1 (4223c70, route-15) has none of the fixes above.

| Target | Specification | Measured (run route-18) | Status |
|---|---|---|---|
| Core clock, setup at SS | 0.943 ns, slack >= 0 | +5.3 ps (`u_l2q.ack_age_q[3][4]` to a clock-gate enable); +123.0 ps at TT, +181.5 ps at FF | met |
| Hold | slack >= 0 at every corner | +6.8 ps at SS, +8.2 ps at TT, +5.9 ps at FF (`probe_valid` to `u_probe.hit_q[0]`), in every mode | met |
| Fabric clock and scan shift | 2.5 ns, 10 ns | met in every mode (shift setup +5.59 ns at SS) | met |
| Port registers near the mean clock arrival | within 47.15 ps (own budget 30 ps) | 29.6 ps at SS, 15.5 ps at TT, 9.6 ps at FF, none of 5,041 beyond; `hclk` 14.8 ps | met |
| Clock pin slew at TT | at most 60 ps | 36.3 ps | met |
| Slew, capacitance | Liberty's limits | no pin over at SS, TT or FF | met |
| Constraints, exceptions | as specified, each with a reason | sdc, constrained and exceptions pass in func, shift and mbist | met |
| Equivalence, RTL match, gate-level runs | pass | pass | met |
| Hit return bandwidth | 67.8 GB/s | 67.9 GB/s | met |
| Full load sustained | a request every cycle but probes | 0.935, 0.928, 0.933 and 0.933 of 0.937 requests per cycle at 0, 10, 25 and 50% stores (`workload` run on the RTL of 9bb1af3, as in release 1.2, seed 1, with misses to lines that are neither valid nor pending, the other loads to lines loaded beforehand and L2 answering in 10 to 16 cycles); 0.933 at 25% on route-18's routed netlist | met |
| Cells | about 50,000 (limit 100,000) | 42,603 synthesized | met |
| Outline at 52% | 3:2, at most 40,423 um2 | die 246.24 x 164.16 um (40,423 um2), core 239.76 x 159.84 um; 52.9% placed | met |
| Pin sides, macro orientation, M7 reservation | a third of M7 for the compute unit | `make check-floorplan` passes; 1,283 of the die's 3,847 M7 tracks reserved (33.4%), none on a strap | met |
| Bumps | 50 um pitch | one array, 8 VDD and 7 VSS bumps, no two closer than 50 um (`make check-floorplan`) | met |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | met |
| Scan | 16 chains | 15 chains on clk, one on hclk; `make check-scan` shifts all and captures three times on 168 counter and register flops of both clocks | met |
| Reset | no unknown control output | `make check-reset-x` passes on the RTL and the synthesized netlist | met |
| Idle power | at most 15% of full load | 9.9% (2.42 of 24.47 mW standard-cell power, TT; 12.1% at SS, 9.8% at FF) | met |
| Quarter-load power | at most 40% of full load | 36.8% (9.00 mW, TT; 37.9% at SS, 36.8% at FF) | met |
| Flops behind clock gates, SLVT share, no SRAM enabled at idle | at least 90%, at most 25%, none | `check-shares` and `check-power` pass | met |
| Static IR drop | 2.4% at full-load power, at SS | 2.05% (12.9 mV) on VSS, 1.96% (12.3 mV) on VDD, at 123.3 mW | met (estimate) |
| Coverage, mutants | 90%; 85% and 70% | 99.2% of lines, 98.3% of branches; mutants 90.0% and 95.0% (RTL of 9bb1af3) | met |

## What is closed and what is open

RTL freeze is declared at commit b201767. Its change gave the L2 request port's head pointer a copy for each group of output pins (design review LC-6), which route-2 called for: the single pointer drove all 626 output selects through five buffer levels. Bench, coverage (99.2% of lines, 98.2% of branches) and mutants (86.7% and 90.0%, the same six survivors) pass on it. At freeze the outline is a die of 246.24 x 164.16 um (40,423 um2) around a core of 239.76 x 159.84 um (38,323 um2). That is 52.0% utilization, measured at the floorplan as the synthesized standard-cell area with scan flops (7,459.6 um2) plus the 13 macros (12,453.1 um2) over the core area. The flow sizes the core for 52% of the synthesized area, so since the changes after freeze below it gives a smaller die, 245.43 x 163.62 um (40,157 um2), within that outline. A change after freeze needs a reason from a report, a review or a failing test. It goes into rtl/ directly, with that reason in its commit message and in the list below, and is followed by the bench, coverage, mutants and, where the pipeline or protocol changed, `make model`. The ECO mechanism is kept for a change that is asked for as an ECO, and none has been.

Changes after freeze:

| Commit | Change | Reason |
|---|---|---|
| f5caf45 | The L2 queue's read pointer and waiting flag have one copy for each group of 32 slot inputs (design review LC-13) | Route-6 missed setup into the 627-bit slot load by 86.7 ps at SS, 490 ps of it in the select's buffer tree |
| 7234891 to 37bbcc4 | Clock gates of their own for the request queue entries, the tag stage's valid bits and the pending-miss entry state, and the counter snapshot carried across only when a count changed (design review LC-7 to LC-9 and LC-11) | Route-6's power check: 40.8% at quarter load against 40% |
| 89b7bd6 | HREADYOUT is high in the register slave's reset, and no transfer is taken while the slave is in reset (LC-10) | AHB-Lite requires HREADYOUT high in reset |
| cc66c62 | Merged loads are replayed from the written data macros, and the fill registers are freed at the write (LC-12) | The `workload` run took 0.698 and 0.802 of 0.937 requests per cycle at 0% and 10% stores |
| 3c8f529 | The request queue entries are gated per group of about 32 flops instead of per entry (LC-14) | Route-7's setup repair at global route ended 211 ps short on the LC-11 entry gates' enables from `req_valid` |
| 3ac1821 | `STATUS` shows a start as busy from the write's data phase until a snapshot taken after it arrives; the reserved ways leave out the entry freed at the same edge; a power-on reset input `por_n` alone resets the probe queue and the fill-owed flags (design review LC-30 to LC-32) | A `STATUS` read about 16 `clk` cycles after a start returned the previous run's result; a miss retried when a no-install entry was freed evicted a valid line while its set had a free way; an overlap of `rst_n` and `hresetn` dropped a presented probe acknowledgement and let a new miss reuse an index whose beats L2 still owed |
| 9bb1af3 | The freed entry's way is dropped in the tag stage from the install's row, and the pending-miss table is back to its form of release 1.1 (LC-31) | Route-16 missed setup at SS by 85.3 ps through the 48 comparisons of `free_entry` that 3ac1821 added |

Bench, coverage and mutants pass after these changes, and `make model` passes with the replay register and rule 12 in the pipeline model. The model's mutant that removes rule 12 is not caught (document "Protocol models"), so the rule rests on its argument and on the `races` case that reaches it.

Closed: the specification, interface, design review and protocol documents; the protocol models (`make model`); the RTL and testbench, coverage and mutants, with full load met at 0 to 50% stores and the replay change reviewed independently (design review LC-12); the constraints for func, shift and mbist; the flow from synthesis to GDS with scan, clock gates, the floorplan, the M1 to M9 grid with the M7 reservation, the core clock built by design, routing, the repair on the routed database and fill; the own checks (floorplan and scan structure, bumps and M7 share, scan stitching, reset, shares, bump points, four-state reset, scan shift and capture, power at three loads and the power report by corner, hand-off views), each seen to fail on its bad input; `make views`; release run route-10 from a clean checkout; release 1.1, run route-15 from a fresh clone of 4223c70 with SIGNOFF PASS and `--release` passing; release 1.2, run route-18 from a fresh clone with SIGNOFF PASS and `--release` passing.

Since release 1.1 (design review LC-30 to LC-42): `STATUS` shows a start as busy from the write's data phase, a miss retried when a no-install entry is freed takes the freed way, and a new input `por_n` alone resets the probe queue and the fill-owed flags, so that any overlap of `rst_n` and `hresetn` keeps a presented acknowledgement and the record of owed beats. Each has a testbench case that fails on release 1.1's RTL and passes now (record "Run route-16"). The first form of the victim-choice fix (3ac1821) missed setup at SS in route-16; the form of 9bb1af3 meets it in route-18. The IR analysis feeds the grid from one 50 um bump array with the rails alternating and runs at SS, and a third of all M7 tracks of the die is reserved; the floorplan check judges both, and fails on the floorplan of release 1.1. For the new bump array the grid has M8 and M9 straps of 1.8 um, M7 straps every 2.7 um, M5 straps every 2.7 um and M6 straps of 0.416 um, chosen from drop estimates (record "Run route-16"). Route-16's and route-18's IR, DRC and LVS pass with it. No earlier ECO script or metal change is left that the new layout does not use: the repair on the routed database is part of the flow.

The core clock is built to a designed structure (specification, Clock distribution) and balanced on the routed database by the clock buffers' threshold voltage (design review LC-15 to LC-29). In route-18 the balance took the `clk` spread from 75.4 to 41.3 ps at SS and from 36.6 to 23.2 ps at FF (the stage's own report), and the port registers lie within 29.6 ps of the mean at SS.

The repair on the routed database runs each attempt of its detailed route in an OpenROAD session of its own (1d4505f). In route-17 its route stopped on DRT-1231, and the second call in the same session started from the 737 violations that the stopped call had found and never lowered them, because the router keeps its design between calls in one session. In route-17b and route-18 the first session stopped on the same pin, removed the wires of its net, and the second session routed with no violation (record "Run route-16", sections Route-17 to Route-18).

Open:

- Margins at sign-off are thin: +5.3 ps of setup at SS and +5.9 ps of hold at FF. Why the pin `u_l2q.mask_q[3][53]/SE` had no access point in the repair's first route session was not traced; the stage removes the named net's wires and routes again in a new session, at most four times.
- The rules for `por_n` (power-on only, after scan test, L2 and the directory in reset, released no later than `rst_n`) are stated but not exercised by a run that releases `por_n` apart from the resets, and no simulation runs scan test followed by the power-on sequence (LC-36, LC-37).
- The start override was tested at one phase of the two clocks, not swept (LC-35); the failure fields of `STATUS` can show the previous run until `MBIST_DONE` (LC-40).
- The grid was chosen from OpenROAD's drop estimate on route-16a's placement with standard-cell power spread by area; sign-off's drop rests on the typical-only macro power and is an estimate.
- The clock balance's list reader checks only a cell's size (LC-29), and the repair stage reports hold after its route without judging it (sign-off judges it).
- Four mutant survivors stand (3, 10, 22, 95, on the RTL of 9bb1af3). Three change nothing at the ports (a merge-slot bit constant with two rows per entry, one data-macro address bit inverted on every functional access, and a look-ahead term that needs two entries on one line). The fourth (the MBIST drain ending with a probe in T) moves only the start of the March, for which the documents give no cycle count, and its directed test in `mbist` shows every outcome the interface defines unchanged. The design review gives the reason for each. A survivor of an earlier draw, a clock gate's test enable held on in functional mode, has its directed test in `make power-se-stuck` (design review, Mutant survivors).

`runs/signoff.csv` holds route-18's figures, written by its sign-off run with `--record` in its clone and copied here.

Each reset alone in mid-traffic is tested by `core_reset` and `fabric_reset`, and the first access after each release by `core_reset`, `random` and `fabric_reset`.

Limits of the own checks: the scan and reset simulations run without delays, the scan check captures on 168 flops of the event counters and the register slave only and learns each flop's storage polarity from its own reset capture, and the reset check covers power-on with idle inputs only, so a register without reset behind a known gate term can go unseen. The power check counts no glitches, its macro figures rest on typical views, and its SS and FF figures use the one extraction corner that the kit's rules give. The view check does not read back the GDS, the SPEF, the netlist with supplies or the SDC files, and the Liberty models carry the block's own derates.

## Using the repository

The test command is `.ci/run`, which runs `make ci`: the sign-off groups that need only the sources, beside them the flow through placement in a build variant of its own (`ci`), and then beside each other its reports and checks, the early sign-off of the placed database and the own checks that run on it with their bad inputs, four at a time. The `ci` variant places without the timing- and routability-driven passes of global placement and writes no stage reports, because no CI check reads them, so `make report-place` gives no congestion figure there. The release flow keeps both. On a clean checkout of e685152 with an empty HOME and the old CI steps, synthesis took 199 s, the floorplan 231 s, placement 1,303 s (752 s of it global placement, of which the two driven passes took about 625 s) and the checks on the placed database 663 s one after another, 2,396 s in all, and the CI service took 2,450 s and 2,658 s on the last two landings. With the `ci` variant and the checks side by side, a clean-checkout dry run of `.ci/run` at 24e0c7e, with an empty HOME and no other job on the machine, passed in 1,169 s (synthesis 204 s, floorplan 143 s, placement 414 s and the checks on the placed database 408 s), within the 20 minutes that CI aims at. One at 52937e9 took 1,407 s with a detailed route on 10 threads beside it (record "CI time"). On the new machine of runs route-11 and route-12, clean-checkout dry runs with an empty HOME passed in 508 s at dccba96 and 471 s at cb910d8, each with other runs beside it, and in 528 s at 278b6d9 beside route-14's global route, 549 s at 5e96efd, and 1,705 s at 07e03f3, run at lower priority beside route-18's detailed route.

`make signoff` builds the layout to GDS on 14 threads, with the repair on the routed database (`ROUTE_ECO=0` leaves it out), the views, runs the own checks and the whole `signoff` command beside them, and writes each step's result and time to `build/signoff/steps-base.log`. With `LAYOUT=keep` it takes the layout already built. Route-10, the release run from a clean checkout of a3be89a into an empty build folder, took 25,102 s (7 h 0 min) on the earlier machine: 22,311 s for the layout, 4 h 24 min of it in detailed route, and 2,791 s for the views, own checks and sign-off beside each other (runs/reports/route-10-steps.txt). On the new machine, route-11's layout steps took 9,540 s in all (1 h 31 min in detailed route, 19 min in the repair; 16 min in route-12) and the views, own checks and sign-off 1,383 to 1,501 s beside each other (runs/reports/route-11-steps.txt and route-12-steps.txt), and route-13, a whole `make signoff` from a fresh clone with an empty build folder, took 10,780 s (3 h 0 min): 9,359 s for the layout (1 h 28 min in detailed route, 16 min in the repair) and 1,421 s for the views, own checks and sign-off (runs/reports/route-13-steps.txt). Route-14, with the core clock built by design, took 2,226 s from synthesis to the tree (17 minutes of it sizing the clock cells), 3,893 s from global route to GDS (25 min 44 s in detailed route, 18 min in the repair) and 1,861 s for the views, own checks and sign-off (runs/reports/route-14-steps.txt). Route-15a, a whole `make signoff` from a fresh clone, took 6,759 s: 5,251 s for the layout (the repair stage 1,206 s, 324 s of it the clock balance) and 1,508 s for the views, own checks and sign-off. Route-15, the same from a fresh clone of 4223c70, took 6,981 s: 5,569 s for the layout and 1,412 s for the views, own checks and sign-off (runs/reports/route-15-steps.txt). Route-16, a fresh clone of f65c45b, took 8,597 s: 6,794 s for the layout (the repair stage 1,574 s) and 1,803 s for the views, own checks and sign-off (runs/reports/route-16-steps.txt). Route-18, a fresh clone of 1d4505f, took 12,576 s: 11,141 s for the layout, of which its detailed route stood stopped for about 45 minutes while another run's sign-off held the memory, and the repair stage took 2,132 s with two route sessions, and 1,435 s for the views, own checks and sign-off (runs/reports/route-18-steps.txt). Start a release run at the beginning of a working day.

Other targets: `synth`, `floorplan`, `place`, `cts`, `route`, `final`, `views`, `report-place`, `picture-final`, `power-report` (routed power at idle, quarter and full load at TT, SS and FF, with clock tree, registers, logic and macros apart), `do-route-eco` (the repair on the routed database alone, on the detailed route already built), `power-se-stuck` (the power check with one clock gate's test enable held on), and the checks `check-floorplan`, `check-shares`, `check-resets`, `check-power-sources`, `check-reset-x`, `check-scan`, `check-power`, `check-views`, `check-scan-order`, each with a `-bad` form that must see the check fail, as do `power-report-bad` and `check-route-eco-bad`.

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS signs the design off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, Python 3, and rumur for `make model`. `build/` is a scratch folder and can be a link to a cache.

The documents in doc/ are the specification, the interface, the integration notes, the design review, the protocol models and the hand-off views. The run table and the run records are in runs/.
